.. ==========================================================================
.. integration.rst
.. Lysekil-AWC placement, timing and test rules for integration
.. ==========================================================================

==========================================
Lysekil-AWC waveform combiner: integration
==========================================

Lysekil-AWC is one flat hard block, ``lysekil_awc``, on ASAP7. It drives
four 32-bit DAC lanes on ``clk_core`` at 1.4 GHz, takes waveform words on a
64-bit load port on the same clock, and is programmed over AHB-Lite on
``clk_fabric`` at 350 MHz. The two clocks are unrelated. The block holds 24
kit SRAM macros and reserves M8 and M9 for its power mesh. It is handed over
as the routed database and DEF, the GDS (with the macros as empty cells),
the committed pin order, a LEF abstract, Liberty timing models at SS with
the end-of-life derate, TT and FF, the routed netlists with and without
physical cells, SPEF at the same corners, the SDC of the modes ``func`` and
``shift``, and the scan order files of the flow.

Each figure below names the run that gave it. Release 1.2 is a full
rebuild from the RTL (``FIR_TAPS`` = 2) that keeps the outline, pins, pin
order, LEF pins and port budgets of release 1.1. Sign-off held its ports,
pins, pin order and outline to those of release 1.1, and all 4 checks
passed. Inside, every memory clock is gated by the memory's own enable, 196
further clock gates replace the hold multiplexers of wide register groups,
and the reset synchronizer fix of the release 1.1 ECO is in the RTL, where
the crossing's synchronizers also lost the cells between their stages. Scan
enable has a buffer tree of its own, and the layout flow repairs setup to
15 ps. Figures come from the full sign-off of the release 1.2 layout (DEF
SHA-256 418478f6...), called run 12, and from the layout flow's final
reports of the same layout, unless they say otherwise. Figures of release
1.1 are given for comparison and come from run 10, its release sign-off, or
from the layout flow's reports of its layout. The views are those of
release 1.2.

What changes for the chip in release 2.0
========================================

Release 2.0 is a derivative with new base masks. Its outline is smaller,
so the chip's floorplan must make room for the new outline and take the
new pin positions, LEF and timing views. The function is that of release
1.3: the lanes are muted after an underrun, now by the RTL in the base
layers, with every spare cell free for the next change. The pin order, the
edge of every pin, the grouping, the port budgets and the supply bump
array stay.

========================  ============================  ============================  =======================
Item                      Release 1.3                   Release 2.0                   Source
========================  ============================  ============================  =======================
Outline                   239.76 by 159.84 um,          236.52 by 157.68 um,          layout settings,
                          38,323 um2, 584 rows          37,294 um2, 576 rows          floorplan check
Starting utilization      61.5% with the spares         62.96% with the spares        floorplan check
Pin edges, order, groups  section 1.2                   unchanged                     sign-off frozen
                                                                                      ``pin_order``, LEF pin
                                                                                      check
Pin positions             section 1.2 of release 1.3    section 1.2; 318 pins move    LEF pin check
                                                        by up to 3.360 um along the
                                                        edge, the north edge 2.160
                                                        um south
LEF abstract              release 1.3 pins              new shapes, same names,       hand-off LEF
                                                        edges and order
Lane mute                 metal-only change on spares   in the RTL (base layers)      specification,
                                                                                      section 3.4
Spare cells               75 clusters, 158 repeaters,   77 clusters, 142 repeaters,   ``make eco-spares``,
                          18 used by the mute           1,593 cells, all free         ``make
                                                                                      check-spare-reach``
Port budgets              section 2.1                   unchanged                     hand-off SDC
Supply bumps              40 um array                   40 um array on the new        ``make check-ir-bumps``
                                                        outline, 156 VDD and 152 VSS
                                                        feed points
Clock insertion delay,    353.1 ps ``clk_core``,        339.3 ps ``clk_core``,        final clock report
mean at SS                343.9 ps ``clk_fabric``       362.7 ps ``clk_fabric``       of each layout
Skew over all sinks, SS   56.8 ps ``clk_core``,         42.4 ps ``clk_core``,         own skew check
late                      181.2 ps ``clk_fabric``       12.3 ps ``clk_fabric``
Power at the workload     89.2 mW                       89.3 mW                       runs 13c and 20b
Static drop, worse rail   7.3 mV (1.05%)                8.5 mV (1.21%)                own check
Setup slack, ``func`` SS  +33.0 ps                      +20.8 ps                      runs 13c and 20b
Hold slack, worst         +6.7 ps                       +6.8 ps                       runs 13c and 20b
========================  ============================  ============================  =======================

Sections 1.1 and 1.2 below give the outline and pins of release 2.0.
Sections 2 to 7 still give the figures of release 1.2 (run 12) where they
describe the layout in detail, such as port arrivals and reference
registers. The tables of this section and of release 1.3 give the figures
that later releases move, and the committed views are those of release
2.0. Every arc of the Liberty views moves with the new layout.

The spares stand in the base layers as the specification lists them
(section 11.3). Each is named ``spare_<cluster>_<kind>_<cell>_<n>``, or
``spare_r<n>_buf_BUFx4f_0`` for a repeater, has its inputs on its tie net
and its output open, and carries the property ``spare_region`` with the
placement region that holds it. ``make eco-spares`` lists them by region.

What changes for the chip in release 1.3
========================================

Release 1.3 is the tape-out base of release 1.2 with spare cells, and on it
the lane mute as a metal-only change (specification, sections 3.4 and 11).
Its views are those of the changed layout. A parent built around release
1.2 keeps its floorplan, pin connections, port budgets and supply feed. It
must take the new views, because the whole base layout was built again
with the spares, and it must expect the lanes to hold 0 after an underrun.

========================  ============================  ============================  =======================
Item                      Release 1.2                   Release 1.3                   Source
========================  ============================  ============================  =======================
Outline, pin shapes and   as release 1.1                unchanged                     frozen checks, runs
order, LEF pins                                                                       13a and 13b
Lanes after an underrun   codes not specified until     0 from the edge after the     specification,
                          the channel is IDLE           flag is set until the next    section 3.4
                                                        arm or a core reset
STATUS, IRQ_STATUS,       underrun reported             unchanged                     interface, section 1.1
``irq``
Spare cells               none                          75 clusters and 158           ``make
                                                        repeaters, 1,591 cells        check-spare-reach``
Clock insertion delay,    365.7 ps ``clk_core``,        353.1 ps ``clk_core``,        final clock report
mean at SS                369.9 ps ``clk_fabric``       343.9 ps ``clk_fabric``       of each layout
``clk_core`` skew at SS   50.7 ps                       35.7 ps                       runs 12 and 13b
Power at the workload     89.3 mW                       89.2 mW                       runs 12 and 13b
Static drop, worse rail   7.3 mV (1.05%)                7.3 mV (1.05%)                own check
Setup slack, ``func`` SS  +21.9 ps                      +33.0 ps                      runs 12 and 13b
Hold slack, worst (FF)    +6.7 ps                       +6.7 ps                       runs 12 and 13b
========================  ============================  ============================  =======================

Sections 1 to 7 below still give the figures of release 1.2 (run 12) where
they describe the layout in detail, such as port arrivals and reference
registers. The table above gives the figures that release 1.3 moves, and
the committed views are those of release 1.3.

Every arc of the Liberty views moves with the new layout. The lane outputs
keep their timing, because the mute acts on the lane register's clear and
the lane register still drives the pins through the same cells.

The spares for the chip's next change stand in the base layers as the
specification lists them (section 11.3). Each is named ``spare_<cluster>_<kind>_<cell>_<n>``, has its
inputs on the cluster's ``spare_<cluster>_tie_lo`` net and its output open,
and carries the property ``spare_region`` with the placement region that
holds it. The lane mute used 18 of them. ``build/eco/final/eco_spares.rpt``
lists those used and those left in each region, and ``make eco`` rebuilds
it.

What changes for the chip in release 1.2
========================================

A parent built around release 1.1 keeps its floorplan, pin connections and
supply feed, and must time its side again with the release 1.2 views. The
table below lists what stays and what changes, with the figure of each
release and where it was read.

========================  ============================  ============================  =======================
Item                      Release 1.1                   Release 1.2                   Source
========================  ============================  ============================  =======================
Outline                   239.76 by 159.84 um           unchanged                     frozen check, run 12
Pin shapes and order      318 signal pins on M5         unchanged                     frozen check, run 12
LEF abstract pins         signal pins, M9 supply        unchanged, the M1 to M7       hand-off LEF of each
                          straps                        obstruction starts at         release
                                                        x = 1.069 um, not 1.080 um
Port budgets              section 2.1, counted from     unchanged, other reference    hand-off SDC of each
                          a reference register          registers (section 2.2)       release
Supply bumps              40 um array, 156 VDD and      unchanged                     runs 10 and 12
                          152 VSS feed points
Liberty views             DAC lane clock to output      575.0 ps, trigger hold        hand-off Liberty of
                          at SS (5.76 fF) up to         254.1 ps, load port hold      each release
                          567.1 ps, trigger hold        251.9 ps
                          205.0 ps, load port hold
                          225.1 ps
Clock insertion delay,    338.1 ps ``clk_core``,        365.7 ps ``clk_core``,        final clock report
mean at SS                332.0 ps ``clk_fabric``       369.9 ps ``clk_fabric``       of each layout
``clk_core`` skew at SS   30.3 ps                       52.2 ps                       final clock report
                                                                                      of each layout
Memory clock pins         free running, 4.2 ps before   gated by the memory's own     final clock report
                          to 30.2 ps after the          enable, 11.4 ps to 47.5 ps    of each layout
                          register mean at SS           after it
Clock gates               4                             228                           routed netlist
Power at the workload     185.4 mW                      89.3 mW                       runs 10 and 12
Static drop, worse rail   15.9 mV (2.27%)               7.3 mV (1.05%)                runs 10 and 12
Setup slack, ``func`` SS  +14.9 ps                      +21.9 ps                      runs 10 and 12
Hold slack, worst (FF)    +7.5 ps                       +6.7 ps                       runs 10 and 12
Shift setup slack, SS     +2,206 ps                     +2,128 ps                     runs 10 and 12
========================  ============================  ============================  =======================

Every arc of the Liberty views moves with the new layout and its longer
insertion delay. At SS the worst hold requirement of each input group grows
by 21 ps to 83 ps (the most on ``ahb_hsel``), so a parent path that met hold
against release 1.1 with little margin can fail against release 1.2. The
memory clock gates change no function, because each macro samples the same
enable at the same edge.

1 Outline and pin sides
=======================

1.1 Outline
-----------

The die is 236.52 by 157.68 um (37,294 um2) with its origin at the
south-west corner, a rectangle 3:2 wider than tall sized for 63% starting
utilization of the release 2.0 netlist with its spare cells (the
specification, section 10.2). The core is 1.08 um inside each edge, 234.36
by 155.52 um, and holds 576 rows of 4,340 sites, which the netlist fills to
62.96% by that rule. Releases 1.1 to 1.3 had a die of 239.76 by 159.84 um.
The outline is fixed by the layout settings, not by the routed result.

The abstract blocks M1 to M7 over the core and gives the M8 and M9 supply
straps as pins. The block was analysed with no wire above M7 but its
straps, so parent signals routed across it on M8 or M9 are not covered by
its sign-off.

1.2 Pins
--------

Every signal pin is a 0.024 by 0.240 um shape on M5 at the die edge, from
y = 0 to 0.240 um on the south edge and from y = 157.44 to 157.68 um on the
north edge. The east and west edges have no pins. The groups are listed
below west to east, with the centers of their first and last pins in the
routed DEF of release 2.0. The pin script places them from the outline and
the pin order files, so they move only if the outline does; the last
column gives the first pin's x in releases 1.1 to 1.3.

=====  =======  =====================================================  =======  =======  =====  ========
Edge   Group    Ports, west to east                                    First x  Last x   Pitch  1.3 first
=====  =======  =====================================================  =======  =======  =====  ========
south  lane 0   ``dac0_data[0]`` to ``dac0_data[31]``                  12.540   48.252   1.152  12.924
south  lane 1   ``dac1_data[0]`` to ``dac1_data[31]``                  71.100   106.812  1.152  72.300
south  lane 2   ``dac2_data[0]`` to ``dac2_data[31]``                  129.708  165.420  1.152  131.724
south  lane 3   ``dac3_data[0]`` to ``dac3_data[31]``                  173.676  209.388  1.152  176.940
south  load     ``load_valid``, ``load_addr[0]`` to ``[11]``,          213.948  232.428  0.240  217.212
                ``load_data[0]`` to ``[63]``, ``load_ready``
north  host     ``trigger``, the AHB-Lite ports in port-list order,    4.764    111.564  1.200  3.420
                buses LSB first, ``irq``
north  clocks   ``clk_core``, ``clk_fabric``                           117.276  119.244  1.968  118.908
north  control  the resets, ``scan_en``, ``test_mode``,                125.436  231.228  5.568  126.972
                ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
=====  =======  =====================================================  =======  =======  =====  ========

The south edge follows the serializer's lane order. Lane c is centered under
the core column of channel c (58.59 um wide) with bit 0 at its west end, so
sample 0 of a cycle (bits 7:0) is the westmost byte. Lane 3 is moved west to
clear the load port. Each DAC output register stands beside its pins (the
specification, section 3.1), and the serializer of lane c should abut the
south edge directly under its lane. The channel that delivers load beats
abuts the east end of the south edge under the load port, next to the
loader. On the north edge the clocks enter at the middle, where both trees
start.

2 Port budgets
==============

2.1 Budgets
-----------

Each budget is the parent's share of the cycle, measured at the pin. The
block keeps the rest of the period less its setup uncertainty (20 ps on
``clk_core``, 70 ps on ``clk_fabric`` and in ``shift``), listed as the
block's share. The budgets are stated requirements, held by the limits of
the sign-off configuration and by the constraints of both modes.

==========  ======================================  ==========  ====  ========  ===========
Group       Ports                                   Clock       Dir   Budget    Block share
==========  ======================================  ==========  ====  ========  ===========
DAC lanes   ``dac0_data`` to ``dac3_data``          clk_core    out   250 ps    444 ps
Load port   ``load_valid``, ``load_addr``,          clk_core    in    320 ps    374 ps
            ``load_data``
Load port   ``load_ready``                          clk_core    out   320 ps    374 ps
Trigger     ``trigger``                             clk_core    in    360 ps    334 ps
AHB-Lite    inputs ``ahb_h*``                       clk_fabric  in    1,430 ps  1,357 ps
AHB-Lite    ``ahb_hreadyout``, ``ahb_hresp``,       clk_fabric  out   1,430 ps  1,357 ps
            ``ahb_hrdata``, ``irq``
Scan        ``scan_in``, ``scan_out`` in shift      both        both  4.0 ns    5.93 ns
==========  ======================================  ==========  ====  ========  ===========

The minimum input and output delay of the budgeted ports is 0 ps. In
``func`` the scan ports are bounded by 10 ns and not timed at speed, and in
``shift`` the functional ports keep their budgets. The reset pins have no
budget (section 4).

2.2 Reference point
-------------------

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. Once the clock tree is built, the constraints take the
rising-edge register nearest the mean arrival of its clock at all corners
and count each port delay from the clock's arrival there. The hand-off
constraints name that register. In release 1.2 it is
``g_channel[0].u_channel.u_window.g_fifo[13].place_q[0]$_DFF_P_`` on
``clk_core`` and ``u_cdc.payload_wdata_q[8]$_DFFE_PP_`` on ``clk_fabric``
(in release 1.1 ``g_channel[1].u_channel.u_window.transport_q[31]$_DFF_P_``
and ``u_ahb_slave.irq_status_q[0]$_SDFF_PP0_``). The parent must meet the
conditions below.

- Its registers that exchange data with the block see the clock edge when
  the block's registers do. The block's clock pin is a sink with the mean
  arrival of section 3.2 as insertion delay, and any difference comes out
  of the parent's budget.
- An input is stable at the pin within the budget after that edge,
  counting the parent's clock-to-output, wire and uncertainty. It may
  change from the edge onward.
- An output is valid the block's share after the edge and held until at
  least the edge. The parent's wire, setup and hold fit in the budget.
- The parent closes its side at SS with the end-of-life derate (1.11 on
  late and 0.95 on early cell delays), as the block did.

2.3 Drive and load
------------------

Both constraint files and the port entries of the sign-off configuration
drive each input, clocks and resets included, from a
``BUFx4_ASAP7_75t_R``, and load each port with 5 fF on the south edge and
10 fF on the north edge. On an input that load is wire on the driver's net.
The parent must drive each input at least as strongly and load each output
no more, or buffer at the pin.

3 Clocks
========

3.1 Entry points
----------------

The two clocks are unrelated in ``func`` and must be declared asynchronous
at the parent. Each clock pin drives one root buffer (``BUFx4_ASAP7_75t_L``)
placed at the pin, just inside the north edge, and one balanced tree
(the specification, section 7.1), whose nets above the leaf buffers run on
M6 and M7. ``clk_core`` (pin at x = 118.908 um, 714 ps) reaches 11,128
registers and 24 memory clock pins. ``clk_fabric`` (x = 120.876 um,
2,857 ps) reaches 268 registers and the 4 write clocks of the descriptor
memories through its root buffer and 8 delay buffers.

Every memory clock pin is driven by a clock gate of its own
(``ICGx8DC_ASAP7_75t_L``) placed beside the pin and enabled by the memory's
own enable, so the pin sees an edge only in a cycle in which the memory is
enabled or ``scan_en`` is high. The 28 gates hang on the tree through 53
``BUFx12f_ASAP7_75t_L``, at least one ahead of each gate. A further 196 gates
clock the segment queue entries, the FIR tap sets and the window FIFO
places, and 4 clock the channels' window, FIR and gain stages, so the block
holds 228 clock gates. All but the 4 of the descriptor write clocks are on
``clk_core``.

The delay buffers (``BUFx4_ASAP7_75t_L``, fixed against change) stand next
to the fabric root buffer. In ``shift`` the scan inputs are budgeted from
the mean arrival of both clocks and hold is checked against each. In
release 1.0 the bare fabric tree was 165 ps shorter than the core tree, and
the scan inputs into core chains missed hold by 78 ps, so the layout flow
adds buffers until the fabric mean arrival meets the core mean at SS. The
release 1.2 layout took 8, which put the fabric mean 9.2 ps past the core
mean in the estimate of the tree stage and 4.2 ps past it in the final clock
report (release 1.1 took 6 and ended 5.2 ps short). In ``func`` they only
add insertion delay.

3.2 Insertion delay
-------------------

The insertion delay from each clock pin to its registers is listed below,
midway between early and late arrival as the budgets count it. SS and FF
come from the final clock report of the layout flow on the release 1.2
layout. That report has no TT corner, so the TT mean comes from the clock
arrival figures of run 12. The last column is the port register farthest
from the mean.

==============  ======  =========  ========  ========  =========  ==============
Clock           Corner  Mean (ps)  Min (ps)  Max (ps)  Skew (ps)  Port regs (ps)
==============  ======  =========  ========  ========  =========  ==============
``clk_core``    SS      365.7      348.9     401.1     52.2       -16.1
``clk_core``    TT      271.1      --        --        --
``clk_core``    FF      215.0      205.4     237.2     31.8       -9.6
``clk_fabric``  SS      369.9      366.5     375.6     9.1        +5.7
``clk_fabric``  TT      270.2      --        --        --
``clk_fabric``  FF      212.7      210.5     217.3     6.8        +4.6
==============  ======  =========  ========  ========  =========  ==============

The skew limit is 60 ps. The project's skew check of the same layout
measured 53.3 ps on late and 44.6 ps on early arrivals of ``clk_core`` at
SS. The memory clock pins of ``clk_core`` arrive through their gates, from
11.4 ps to 47.5 ps after the register mean at SS and from 5.6 ps to 27.6 ps
after it at FF (final clock report). Banks 8, 9 and 12 to 15 arrive latest,
43.1 ps to 47.5 ps after the mean at SS.

In ``func`` the parent balances each clock against its own registers only.
In ``shift`` both pins are driven from one 100 MHz source and must see the
same edge, because the shift constraints time the two clocks as one and the
block has matched their mean arrivals. Skew between the two pins is taken
from the shift hold margin of the scan inputs and of the lockup latch.

3.3 Input slew
--------------

The clock pins are signed off with a ``BUFx4_ASAP7_75t_R`` driving 10 fF and
the root buffer's input. The kit's Liberty tables of that cell give a
transition at the pin of about 47 ps rising and 40 ps falling at SS, 30 ps
at TT and 21 ps at FF. The 50 ps clock slew limit also holds at the root
buffer's input, so the parent must deliver each clock with an edge at least
as fast.

4 Resets
========

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at
any time, asynchronously to both clocks. Each is synchronized in its own
domain and in the other one, for assertion as well as release, so both
clocks must run while a reset is asserted. Only the gate of ``load_ready``
uses a copy whose assertion is asynchronous. The minimum length of each
reset is 8 ``clk_fabric`` periods (22.9 ns) with both clocks running. The
ports behave as below (the specification, section 7.2).

==============  ==========================================  ==========================================
Port            ``rst_core_n`` alone                        ``rst_fabric_n`` alone
==============  ==========================================  ==========================================
DAC lanes       0 on all lanes within 4 core cycles         A running channel keeps playing
``load_ready``  0 at once, without a clock edge             Follows the channels (the specification,
                                                            section 6)
AHB-Lite        A pending crossing access ends with ERROR,  ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0,
                CSR accesses are served                     no transfer until 2 edges after release
``irq``         Not cleared                                 0, with the interrupt registers cleared
==============  ==========================================  ==========================================

Both resets keep the memory contents. No order between the two is required.
Both together act as each alone, and an access that needs the crossing ends
with ERROR until both have ended (*Lysekil-AWC: ports and registers*,
section 4). The constraints bound each reset pin to its synchronizers by one
core period and check no hold from the pins, so the parent only delivers a
clean level no shorter than the minimum length.

5 Scan
======

5.1 Chains
----------

All flops but two are mux-D scan flops of the kit on 8 chains, stitched by
location within each clock and reordered by leaf buffer after the clock
tree (the specification, section 9). The flow writes the order as
``scan_order.txt`` (chain, position from ``scan_in``, instance, cell,
clock) and the summary as ``scan_chains.txt``, both part of the hand-off.
The chains of release 1.2 are listed below, with the same lengths as in
release 1.1.

=====  ======  ===================================================  ===============
Chain  Flops   Clocks from ``scan_in[n]`` to ``scan_out[n]``        Output inverted
=====  ======  ===================================================  ===============
0      1,424   ``clk_core``                                         no
1      1,425   ``clk_core``                                         yes
2-4    1,424   ``clk_core``                                         no
5      1,425   ``clk_core``                                         yes
6      1,424   ``clk_core``                                         no
7      1,424   1,156 on ``clk_core``, lockup latch, 268 on           no
               ``clk_fabric``
=====  ======  ===================================================  ===============

Each scan flop passes its QN output to the next scan input, so the chains
invert. A bit shifted in reaches ``scan_out`` after as many shift clocks as
the chain has flops, inverted when that number is odd, and the bit held by
a flop leaves inverted when the flops from it to ``scan_out``, itself
included, are odd in number. The project's scan shift check passed through
all 8 chains of the release 1.2 layout with these lengths and polarities.

Chain 7 changes clock once. A latch on ``clk_core``, transparent while
``clk_core`` is low, stands between its last core flop and its first fabric
flop, so skew between the two trees cannot lose a bit. The two flops that
release the asynchronous reset copy of ``load_ready``, the first with an
asynchronous clear and the second with an asynchronous set, have no scan
twin and stay outside the chains with the 24 memories.
The memories have no test access, and their outputs are unknown to a
pattern.

5.2 Shift and capture
---------------------

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz from one source. ``scan_en`` selects the scan input of each scan
flop and opens every clock gate (the channel, memory and register group
gates), and ``test_mode`` passes the reset pins past their synchronizers.
Functional operation needs both at 0.

Case analysis holds both controls in each mode, so a change of ``scan_en``
between shift and capture is not timed. As the layout flow built it, its
buffer tree drives 11,622 pins (11,394 scan flops and 228 clock gates)
through 554 buffers in 3 levels. Its delay has not been measured, and the
test program must let it settle before the next clock edge. Capture is not
a mode of the constraints. Paths between the two clocks are not
hold-checked in any mode, so a capture must not pulse both clocks together.

6 Power
=======

6.1 Grid
--------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains.
The layout flow builds its grid from the straps below.

=====  ==========  ==========  ============  ==========  ====================================
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Role
=====  ==========  ==========  ============  ==========  ====================================
M1     along rows  0.018                     0.54        Cell rails
M2     along rows  0.018                     0.54        Rails over M1
M5     vertical    0.120       0.072         5.40        Over cells, 2.70 over the memories
M6     horizontal  0.544       2.156         10.80       Under the M8 strap of its own net
M7     vertical    0.288       2.412         10.80       Under the M9 strap of its own net
M8     horizontal  1.700       1.000         5.40        Mesh
M9     vertical    1.700       1.000         5.40        Mesh and supply pins
=====  ==========  ==========  ============  ==========  ====================================

The supply pins are the M9 straps of both nets, 1.700 um wide and running
the height of the core, each net's straps repeating every 5.40 um with the
two nets 2.70 um apart. The LEF abstract gives each strap's position. The parent connects to them from
the layer above or by continuing them past the die edge. The block has no
power ring.

6.2 Power figures
-----------------

The drop analysis adds a stated macro power of 3 mW for each bank, 1 mW for
each tap memory and 0.5 mW for each descriptor memory (54 mW in all) to the
cells' power from the sustained workload of the testbench. Run 12 measured
the power below at TT (0.70 V) over that workload (7,064.7 ns, 631 nJ),
split by kind as in the power tables of release 1.2 (*Power by design
unit*, section 2). Release 1.1 drew 185.4 mW in run 10 with the same memory
figures.

=======================================================  ==========
Item                                                     Power (mW)
=======================================================  ==========
Cells, clock network                                     6.38
Cells, register internal                                 10.45
Cells, combinational                                     10.34
Memories, from the kit's Liberty at the same activity    4.80
Memories, stated power                                   54.00
Leakage                                                  3.35
Total                                                    89.33
=======================================================  ==========

The memory clock gates took the Liberty power of the memories from 94.5 mW
in release 1.1 (run 10, leakage aside) to 4.8 mW, because the kit's views
charge every edge at a macro's clock pin whether the macro is enabled or
not. That Liberty power is placeholder internal power, which the sign-off
counts on top of the stated power, so the total is high by up to 4.8 mW.
Fed at the bump array of section 6.3, the static drop in run 12 was 7.3 mV
(1.05%) on VDD, the worse rail, and 6.7 mV (0.95%) on VSS, against 3% per
rail (release 1.1, run 10: 15.9 mV, 2.27%). That limit is the block's share,
and the drop of the parent's grid and package adds to it.

6.3 Supply feed
---------------

The kit ends at M9, so the chip has no thick metal above the block, and its
redistribution layer takes each bump straight down to the block's M9
straps. The bumps are assumed to be micro-bumps on a 40 um square array,
with VDD and VSS alternating in a checkerboard, so that each rail's bumps
are 56.6 um apart on the diagonals. A pitch this fine is needed because M9
is thin, at about 0.4 ohm a square. Each bump lands on a 20 um square pad of
the redistribution layer, which is joined to every M9 strap of the pad's
net whose centre line passes under it. The block is placed with a VDD bump
centred 20 um in from the lower-left corner of its die, which puts 12 bumps
of each rail on the block, each carrying about 11 mA at the power of run 12
(22 mA in release 1.1).

The block's 3% covers the drop from these pads to the cells. The drop in the
package, the bumps and the redistribution layer is the chip's share and
comes on top. The sign-off configuration feeds each rail at the M9 points
under the pads (156 for VDD and 152 for VSS), and the project's own check
(``make check-ir-bumps``) recomputes the drop with the same feed. A parent
that places bumps elsewhere must run that check again with its own
positions.

7 Limits of the models
======================

7.1 Timing models
-----------------

The Liberty models are extracted from the routed block in ``func``, with
``scan_en`` and ``test_mode`` at 0, the sign-off derates and propagated
clocks. The insertion delay is inside their arcs, so a parent that times
with them adds no latency at the block's clock pins. They leave out the
following.

- Crossings between the two clocks, which the block bounds by one core
  period and checked in its sign-off. Each port is modelled against its
  clock only.
- Scan shift, which the parent times with the netlist, the SPEF and the
  ``shift`` constraints.
- Power (section 6.2).
- Corner spread of the wires. The kit has one set of extraction rules, so
  the SPEF of the three corners hold the same parasitics (105.3 pF of wire
  in run 12, 99.9 pF in release 1.1) and the corners differ only in their
  cell libraries.

7.2 Memory models
-----------------

The 24 macros are the kit's abstract memories (the specification, section
5). Their Liberty has one typical view (0.70 V, 25 C), which the block uses
at SS, TT and FF with a derate of 1.16 on late and 0.90 on early delays, so
timing through the memories at SS and FF is an estimate. Its tables are
flat over slew and load: 218 ps from clock to read data, 50 ps of setup and
of hold on each input, and a 157 ps minimum clock period. The register
file's view has no arc between ``wclk`` and ``rclk``, so no write-to-read
collision is checked. The macros have a LEF and no GDS, so LVS takes them as
black boxes, and the kit's behavioural models are wrong, so the testbench
uses the project's models of all three.

A real memory must deliver its read data within 253 ps at the slow corner,
derate included (218 ps x 1.16), and take its inputs with 50 ps of setup
(the specification, section 8.1). The busy bit of each channel keeps a
write and a read of the register file apart (the specification, section
7.4), not timing. The GDS must be completed with real memory layouts before
the chip's DRC and LVS.

8 Open items
============

The release call of run 13 (``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of commit 2cf3701, from an empty build folder) rebuilt the
base (DEF SHA-256 aad57aaa...) and release 1.3 (DEF SHA-256 7622e2b1...)
and gave SIGNOFF PASS with the release bars on both, the hand-off views
equal to the committed ones and the figures equal to the record. The items below remain, with their figures.

=========================  ==================================================  ======================
Item                       Figure                                              Source
=========================  ==================================================  ======================
Memory views               typical-only timing, placeholder power              section 7.2
Clock pin slew             48.7 ps at SS at the root buffer inputs of both     own clock slew check
                           clocks, 50 ps limit, set by the assumed pin driver
Surviving mutants          2 of 30 in run 13 (as in run 12), none visible at   the specification,
                           a port under the AHB-Lite wait-state rule           section 9
Scan capture               not constrained or timed, no ATPG                   section 5
=========================  ==================================================  ======================
