.. ==========================================================================
.. integration.rst
.. Lysekil-AWC placement, timing and test rules for integration
.. ==========================================================================

==========================================
Lysekil-AWC waveform combiner: integration
==========================================

Lysekil-AWC is one flat hard block, ``lysekil_awc``, on ASAP7. It drives
four 32-bit DAC lanes on ``clk_core``, takes waveform words on a 64-bit load
port on the same clock, and is programmed over AHB-Lite on ``clk_fabric`` at
350 MHz. The two clocks are unrelated. The block comes in two speed grades
built from one layout: ``clk_core`` at 1.4 GHz (714 ps, DAC sample clock
5.6 GS/s) and at 1.5 GHz (666 ps, 6.0 GS/s). It holds 24 kit SRAM macros and
reserves M8 and M9 for its power mesh. It is handed over as the routed
database and DEF, the GDS (with the macros as empty cells), the committed
pin order, a LEF abstract, Liberty timing models at SS with the end-of-life
derate, TT and FF, the routed netlists with and without physical cells,
SPEF at the same corners, the SDC of ``func`` at each grade's period and of
``shift``, and the scan order files of the flow.

Release 3.2 is the current release. It changes the load port's behaviour
across a core reset: ``load_ready`` now changes only at ``clk_core`` edges
and falls after the second edge after ``rst_core_n`` falls, where release
3.1 dropped it at once, between edges (section 4). The block's flops no
longer include an asynchronous pair. The function otherwise, the 14-cycle
trigger latency, the outline, the pins, the pin order and the LEF abstract
are those of releases 2.1 to 3.1, and one layout is signed off at 1.4 GHz
and at 1.5 GHz as before. A parent built around release 3.1 keeps its
floorplan, pin connections, port budgets and supply feed. It must take the
new Liberty views, netlists, SPEF and constraints, and time its side again,
and it must count load beats only at edges at which ``load_valid`` and
``load_ready`` are both 1, as section 4 has always asked. The layout was
built again from the new netlist, with three changes to the flow (the
specification, sections 8.3 and 12.4): the memory clock gates are held on
free sites beside their pins, a clock driver over 46 ps on the routed
extraction takes an SLVT twin or a larger SLVT buffer, and the SLVT rule
splits a batch that fails. The layout of release 3.2 was built by commit
7f08c83 and has the DEF SHA-256 below, as ``sha256sum
build/layout/final/lysekil_awc.def`` gives it.

::

    11abb93221f33432f518e94b8be649af1f4837c747e849418b2c34f151b85625

The two grades share every view but the ``func`` constraints. The sign-off
configuration ``signoff/lysekil_awc.toml`` holds the 1.4 GHz grade and
``signoff/lysekil_awc_1g5.toml`` the 1.5 GHz grade, and both include
``signoff/lysekil_awc_common.toml``. Their limits differ in the core period
and in the stated memory power (the specification, section 12). The
figures below come from run 32f, the release call, which ran ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit 295bbd0
from an empty build folder. It rebuilt the layout to the DEF above, ran the
sign-off under each configuration, the own checks and the MTBF at both
periods, and then the drop checks of both grades. Each configuration gave SIGNOFF PASS with 31 checks passed, the record and
the rebuilt views among them, and antennas, levels and faults not
applicable. ``make signoff`` ended with status 0. Every own check passed,
and each failed on its bad inputs. The MTBF at both periods and both drop
checks passed. The call took 132 min 22 s. A first call at commit bc8158f
(run 32e) failed the rebuilt check on the FF view's order of arcs and was
stopped (``runs/run32_release.rst``, section 4).

The record in ``runs/signoff.csv`` is that of run 32d, which ran
``signoff run CONFIG --record --only
bench,size,placement,routing,power,timing`` once for each configuration on
the layout of the DEF above in the development build. The record check of
run 32f found every recorded figure equal to the release's under both
configurations, so the record's figures are not repeated here.

Each figure below names its source, and every source describes the layout
of the DEF above. The sources are listed below.

- The sign-off of run 32f under each configuration.
- The end-of-life timing reports of ``make -f flow/reports.mk
  reports-grades`` on the sign-off parasitics of run 32f, at 714 ps in
  ``runs/release32/1g4/`` and at 666 ps in ``runs/release32/1g5/``
  (``SS_func.rpt``, ``SS_shift.rpt``, ``TT_func.rpt``, ``FF_func.rpt`` and
  ``FF_shift.rpt``).
- The own checks of run 32f, with their reports in ``runs/release32/``
  (``clock_skew.rpt``, ``clock_slew_func_SS.rpt``, ``clock_layers.rpt``,
  ``spare_reach.rpt``, ``spare_reach_placed.rpt``, ``scan_enable_SS.rpt``,
  ``scan_enable_FF.rpt``, ``reset_sweep.rpt``, ``ir_bumps.rpt`` and
  ``ir_bumps_1g5.rpt``). The clock slew check's runs at TT and FF and in
  ``shift`` are not kept there.
- The synchronizer MTBF of ``make mtbf-grades`` in run 32f at both periods
  (``runs/release32/mtbf_1g4.rpt`` and ``mtbf_1g5.rpt``).
- The power tables that ``flow/power_units.py`` made from the instance
  power of each configuration of run 32f (``runs/release32/power_units.rst``
  and ``power_units_1g5.rst``).
- The hand-off views of release 3.2 in ``views/``.
- The logs, netlist and scan files of the layout flow in run 32f.

What each release changed for the chip, with the figures of the earlier
releases, is kept in section 9. The grade itself, with the causes and fixes
of each change, is described in the specification, section 12.

1 Outline and pin sides
=======================

1.1 Outline
-----------

The die is 236.52 by 157.68 um (37,294 um2) with its origin at the
south-west corner, a rectangle 3:2 wider than tall sized for 63% starting
utilization of the release 2.1 netlist with its spare cells (the
specification, section 10.2). The core is 1.08 um inside each edge, 234.36
by 155.52 um, and holds 576 rows of 4,340 sites, which the netlist fills to
62.96% by that rule. Releases 3.0 to 3.2 keep this outline and its rows.
Releases 1.1 to 1.3 had a die of 239.76 by 159.84 um. The outline is fixed
by the layout settings, not by the routed result.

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
routed DEF of releases 2.1 to 3.2. The pin script places them from the
outline and the pin order files, so they move only if the outline does; the
last column gives the first pin's x in releases 1.1 to 1.3.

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
budgets are absolute and stay the same at both grades. The block keeps the
rest of the period less its setup uncertainty (20 ps on ``clk_core``, 70 ps
on ``clk_fabric`` and in ``shift``), listed as the block's share at each
core period. The budgets are stated requirements, held by the limits of
both sign-off configurations and by the constraints of both modes.

==========  ======================================  ==========  ====  ========  ===========  ===========
Group       Ports                                   Clock       Dir   Budget    Share at     Share at
                                                                                714 ps       666 ps
==========  ======================================  ==========  ====  ========  ===========  ===========
DAC lanes   ``dac0_data`` to ``dac3_data``          clk_core    out   250 ps    444 ps       396 ps
Load port   ``load_valid``, ``load_addr``,          clk_core    in    320 ps    374 ps       326 ps
            ``load_data``
Load port   ``load_ready``                          clk_core    out   320 ps    374 ps       326 ps
Trigger     ``trigger``                             clk_core    in    360 ps    334 ps       286 ps
AHB-Lite    inputs ``ahb_h*``                       clk_fabric  in    1,430 ps  1,357 ps     1,357 ps
AHB-Lite    ``ahb_hreadyout``, ``ahb_hresp``,       clk_fabric  out   1,430 ps  1,357 ps     1,357 ps
            ``ahb_hrdata``, ``irq``
Scan        ``scan_in``, ``scan_out`` in shift      both        both  4.0 ns    5.93 ns      5.93 ns
==========  ======================================  ==========  ====  ========  ===========  ===========

The minimum input and output delay of the budgeted ports is 0 ps. In
``func`` the scan ports are bounded by 10 ns and not timed at speed, and in
``shift`` the functional ports keep their budgets. The reset pins have no
budget (section 4).

The hand-off constraints ``views/lysekil_awc_func.sdc`` (714 ps) and
``views/lysekil_awc_func_1g5.sdc`` (666 ps) differ only in the period of
``clk_core`` and in the bounds that count one core period, on the
crossings and from the reset pins. ``views/lysekil_awc_shift.sdc`` serves
both grades. The parent loads the ``func`` constraints of the grade that it
builds.

2.2 Reference point
-------------------

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. Once the clock tree is built, the constraints take the
rising-edge register whose arrival is nearest the mean of its clock at
every corner that the timer has loaded, and count each port delay from the
clock's arrival there. A timer that loads one corner therefore chooses for
that corner. The hand-off constraints were resolved at SS and name the
registers below, the same in both ``func`` files. The sign-off of run 32f
timed each corner alone and chose the registers of the last three rows,
under both configurations and in both modes.

====================  ======================================================================  ============================================
Constraints           ``clk_core``                                                            ``clk_fabric``
====================  ======================================================================  ============================================
Hand-off ``func``     ``g_channel[2].u_channel.u_fir.carry_q[13]$_DFF_P_``                    ``u_ahb_slave.busy_q[0]$_SDFF_PP1_``
Hand-off ``shift``    ``u_crossbar.read_data_q[111]$_DFF_P_``                                 ``u_ahb_slave.busy_q[0]$_SDFF_PP1_``
Sign-off, SS          ``g_channel[2].u_channel.u_fir.carry_q[13]$_DFF_P_``                    ``u_ahb_slave.busy_q[0]$_SDFF_PP1_``
Sign-off, TT          ``g_channel[1].u_channel.u_window.g_fifo[23].place_q[3]$_DFF_P_``       ``u_cdc.payload_wdata_q[22]$_DFFE_PP_``
Sign-off, FF          ``g_channel[1].u_channel.u_window.tag_count_q[10]$_DFF_P_``             ``u_ahb_slave.desc_wdata_q[5]$_DFFE_PP_``
====================  ======================================================================  ============================================

The parent must meet the conditions below.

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

Every constraint file and the port entries of both sign-off configurations
drive each input, clocks and resets included, from a
``BUFx4_ASAP7_75t_R``, and load each port with 5 fF on the south edge and
10 fF on the north edge. On an input that load is wire on the driver's net.
The parent must drive each input at least as strongly and load each output
no more, or buffer at the pin.

2.4 Timing at the pins
----------------------

The worst slack at the ports of release 3.2, in ``func`` against the
budgets of section 2.1, is listed below. Setup is given at each grade. Hold
does not depend on the core period and is the same at both. The worst
output path now starts at the synchronized core reset, which gates
``load_ready`` (section 4).

==============  ======  =========  =========  ========================================================  ====================================
Check           Corner  1.4 GHz    1.5 GHz    Worst path                                                Source
                        (ps)       (ps)
==============  ======  =========  =========  ========================================================  ====================================
Input setup     SS      +73.7      +25.7      ``trigger`` to ``trigger_q``                              ``runs/release32/1g4/SS_func.rpt``,
                                                                                                        ``1g5/SS_func.rpt``
Output setup    SS      +136.9     +88.9      ``u_core_rst.g_sync.stage_q[1]`` to ``load_ready``        sign-off, run 32f
Input hold      SS      +38.0      +38.0      ``ahb_hwdata[10]`` to ``u_cdc.payload_wdata_q[10]``       ``runs/release32/1g4/SS_func.rpt``
Input hold      FF      +7.5       +7.5       ``ahb_hwdata[21]`` to ``u_cdc.payload_wdata_q[21]``       ``runs/release32/1g4/FF_func.rpt``
Output hold     SS      +83.0      +83.0      ``u_loader.ready_q`` to ``load_ready``                    sign-off, run 32f
Output hold     FF      +40.8      +40.8      ``u_loader.ready_q`` to ``load_ready``                    sign-off, run 32f
==============  ======  =========  =========  ========================================================  ====================================

The Liberty views model each port against its clock pin, with the
insertion delay inside the arcs. They hold no period, so one set serves
both grades. The worst figures of each input group are listed below, read
from the views of release 3.2 (``views/lysekil_awc_SS.lib`` and
``views/lysekil_awc_FF.lib``). Setup and hold count from the clock's edge at
its pin, and a negative setup lets the data arrive after that edge.

==================  ========================================  ===============  ==============  ==============
Group               Ports                                     Setup, SS (ps)   Hold, SS (ps)   Hold, FF (ps)
==================  ========================================  ===============  ==============  ==============
Load port           ``load_valid``, ``load_addr``,            -135.8           284.1           188.0
                    ``load_data``
Trigger             ``trigger``                               -169.9           285.0           187.7
AHB-Lite            inputs ``ahb_h*``                         446.1            303.3           184.5
==================  ========================================  ===============  ==============  ==============

The clock-to-output delays of the output groups are listed below from the
same views, the latest at SS and the earliest at FF, at the table point
nearest each edge's load (5.76 fF on the south edge, 11.52 fF on the north
edge).

==================  ========================================  =================  =================
Group               Ports                                     Latest, SS (ps)    Earliest, FF (ps)
==================  ========================================  =================  =================
DAC lanes           ``dac0_data`` to ``dac3_data``            615.0              248.9
Load port           ``load_ready``                            627.6              245.0
AHB-Lite            ``ahb_hreadyout``, ``ahb_hresp``,         944.5              247.7
                    ``ahb_hrdata``, ``irq``
==================  ========================================  =================  =================

The latest DAC lane is ``dac0_data[19]`` and the latest AHB-Lite output is
``ahb_hrdata[4]``. The earliest are ``dac3_data[25]`` and ``irq``. The
latest ``load_ready`` comes through the synchronized core reset. Against
release 3.1 the worst hold requirement of each group is up to 15.2 ps
larger at SS and 11.0 ps at FF, and the largest rise at a single pin is
55.0 ps at SS and 25.2 ps at FF, on ``ahb_haddr[4]`` and ``ahb_haddr[3]``,
so every parent path must be timed for hold again.

3 Clocks
========

3.1 Entry points
----------------

The two clocks are unrelated in ``func`` and must be declared asynchronous
at the parent. Each clock pin drives one root buffer (``BUFx4_ASAP7_75t_L``)
placed at the pin, just inside the north edge, and one balanced tree
(the specification, section 7.1), whose nets above the leaf buffers run on
M6 and M7. ``clk_core`` (pin at x = 117.276 um, 714 ps or 666 ps) reaches
11,126 registers and 24 memory clock pins. ``clk_fabric`` (x = 119.244 um,
2,857 ps) reaches 268 registers and the 4 write clocks of the descriptor
memories through its root buffer and 8 delay buffers. The counts of sinks
come from the end-of-life reports, the pin positions from the routed DEF
and the buffers from the routed netlist. The tree does not depend on the
grade. The own clock layer check of run 32f finds the 999 ``clk_core``
nets and the 38 ``clk_fabric`` nets above the leaf buffers on 13,270.3 um
and 562.5 um of M6 and M7, with no wire below M6 outside pin access and
none on M8 or M9 (``runs/release32/clock_layers.rpt``).

Every memory clock pin is driven by a clock gate of its own
(``ICGx8DC_ASAP7_75t_L``) held on the first free sites beside the pin and
enabled by the memory's own enable, so the pin sees an edge only in a
cycle in which the memory is enabled or ``scan_en`` is high. Each gate
stands within 1.5 um of its pin. The 28 gates hang on the tree through 53
``BUFx12f_ASAP7_75t_L``, at least one ahead of each gate. A further 196 gates clock the segment queue entries, the FIR tap
sets and the window FIFO places, and 4 clock the channels' window, FIR and
gain stages, so the block holds 228 clock gates. All but the 4 of the
descriptor write clocks are on ``clk_core``. These counts are those of the
routed netlist of release 3.2 and equal those of releases 2.1 to 3.1.

The delay buffers (``BUFx4_ASAP7_75t_L``, fixed against change) stand next
to the fabric root buffer. In ``shift`` the scan inputs are budgeted from
the mean arrival of both clocks and hold is checked against each. In
release 1.0 the bare fabric tree was 165 ps shorter than the core tree, and
the scan inputs into core chains missed hold by 78 ps, so the layout flow
adds buffers until the fabric mean arrival meets the core mean at SS. On
the release 3.2 layout it took 8, which left the fabric mean 2.2 ps from
the core mean in its estimate (the layout flow's log of the tree stage).
At sign-off the fabric mean at SS is 1.1 ps past the core mean (section
3.2). In ``func`` the delay buffers only add
insertion delay.

After global routing, the layout flow sizes the driver of every clock net
whose loads read over 45 ps on the route estimate one size up. Where the
driver is already a ``BUFx24_ASAP7_75t_L``, the largest buffer, it moves
the net's tree buffers that lie farther than 25 um from the driver to
25 um, because the driver cannot be made stronger. Since release 3.1, a
buffer that legalization leaves farther than that moves instead to the
nearest ungated net of the same clock whose driver is at least 5 um nearer
and arrives within 5 ps of the old driver. Its changes on this layout are
listed below from the layout flow's log of that step, in the order in
which they were made. No buffer moved.

============================  =============  ==================================================
Net                           Estimate (ps)  Change
============================  =============  ==================================================
``clknet_leaf_17_clk_core``   45.3           driver ``clkbuf_leaf_17_clk_core`` to BUFx16f
``clknet_9_11_0_clk_core``    51.4           driver ``clkbuf_9_11_0_clk_core`` to BUFx16f
``clknet_2_1__f__013053_``    51.7           driver ``clkbuf_2_1__f__013053_`` to BUFx12f
``clknet_1_0__f__013052_``    47.0           driver ``clkbuf_1_0__f__013052_`` to BUFx16f
============================  =============  ==================================================

The step leaves the root buffers at the pins as they are, and their inputs
are covered in section 3.3.

On the routed extraction, before the routed repair, the layout flow swaps
every clock cell that serves only sinks later than 42 ps after the
earliest ``clk_core`` sink at SS to its SLVT twin. The twin has the same
footprint and pins, so no cell moves and no wire changes. On this layout
the sinks spread from 408.4 to 452.7 ps (44.2 ps) before the swap and to
449.2 ps (40.8 ps) after it, and one cell was swapped, the leaf driver
``clkbuf_leaf_0__012954_`` below a window FIFO gate of channel 0. The
next step gives every clock driver whose loads read over 46 ps its SLVT
twin, and a larger SLVT buffer if that is not enough, with the nets that
change routed again. It swapped the gate of window FIFO place 20 of
channel 0 (46.8 to 40.7 ps) and sized ``clkbuf_2_0__f__013050_``, on a
sequencer queue's gated trunk that the router took 22 um longer than its
global route, from BUFx12f to an SLVT BUFx16f (52.7 to 35.4 ps). Both
figures are from the layout flow's log of the routing stage.

3.2 Insertion delay
-------------------

The insertion delay from each clock pin to its registers is listed below.
It is the same at both grades. The mean is the sign-off figure of run 32f,
midway between early and late arrival as the budgets count it. The late
and early arrivals at the registers come from the end-of-life reports
(``runs/release32/1g4/SS_func.rpt``, ``TT_func.rpt`` and ``FF_func.rpt``).
The last column is the port register farthest from the mean in the
sign-off clock check of run 32f, which holds every port register within 5%
of the clock's period of the mean (35.7 ps at 714 ps and 33.3 ps at 666 ps
on ``clk_core``).

==============  ======  =========  ===============  ===============  ================  ===============
Clock           Corner  Mean (ps)  Late, min (ps)   Late, max (ps)   Late skew (ps)    Port regs (ps)
==============  ======  =========  ===============  ===============  ================  ===============
``clk_core``    SS      388.7      408.3            448.1            39.9              -9.4
``clk_core``    TT      288.1      301.8            331.4            29.6              -8.1
``clk_core``    FF      231.1      241.8            266.4            24.6              -7.4
``clk_fabric``  SS      389.9      415.4            429.1            13.7              -9.1
``clk_fabric``  TT      281.8      299.1            310.2            11.1              -7.1
``clk_fabric``  FF      220.0      232.2            242.4            10.2              -6.4
==============  ======  =========  ===============  ===============  ================  ===============

The memory clock pins arrive through their gates. Their late arrivals in
the same reports are listed below, with their spread about the mean late
arrival of the registers of the same clock.

==============  ======  ====  ========  =========  ========  ============================
Clock           Corner  Pins  Min (ps)  Mean (ps)  Max (ps)  From register late mean (ps)
==============  ======  ====  ========  =========  ========  ============================
``clk_core``    SS      24    416.9     433.3      448.8     -8.5 to +23.4
``clk_core``    TT      24    308.4     320.3      331.0     -6.3 to +16.3
``clk_core``    FF      24    247.4     256.6      265.1     -4.6 to +13.1
``clk_fabric``  SS      4     412.0     422.3      432.5     -14.5 to +6.0
``clk_fabric``  TT      4     298.4     307.3      316.1     -9.3 to +8.4
``clk_fabric``  FF      4     233.1     241.0      248.9     -6.6 to +9.2
==============  ======  ====  ========  =========  ========  ============================

At SS the memory clock pins of ``clk_core`` lie inside the registers'
window but bank 11, which arrives 0.6 ps after the latest register
(448.1 ps). The descriptor write clock of channel 3 arrives 3.4 ps after
the latest fabric register and that of channel 2 3.4 ps before the
earliest (``runs/release32/clock_skew.rpt``).

The skew limit is 60 ps, and the sign-off figure of run 32f is 36.0 ps
under both configurations. The project measures the skew at SS in two
further ways, which differ in the sinks they count and in the parasitics
they read. Their figures are listed below.

==========================  ==============  ==================  ==================  =================================
Sinks                       Parasitics      ``clk_core``        ``clk_fabric``      Report
                                            late / early (ps)   late / early (ps)
==========================  ==============  ==================  ==================  =================================
Registers                   sign-off        39.9 / 33.4         13.7 / 10.0         ``runs/release32/1g4/SS_func.rpt``
Registers and memory pins   own extraction  40.5 / 33.4         20.4 / 18.6         ``runs/release32/clock_skew.rpt``
==========================  ==============  ==================  ==================  =================================

The own extraction takes the via resistance of the platform's RC settings,
as since release 2.1, and on this layout it gives the same register skew
as the sign-off parasitics. The late skew of ``clk_core`` over all sinks,
40.5 ps, meets the goal of 45 ps of the specification (section 8.3), and
the own check passes. It was 41.9 ps in release 3.1, and the layout flow
read 44.2 ps on this layout's routed extraction before the SLVT swap of
section 3.1. The skew of ``clk_fabric`` over all sinks is set by the
spread of the four descriptor write clocks.

In ``func`` the parent balances each clock against its own registers only.
In ``shift`` both pins are driven from one 100 MHz source and must see the
same edge, because the shift constraints time the two clocks as one. Skew
between the two pins is taken from the shift hold margin of the scan inputs
and of the lockup latch. At sign-off the worst hold slack in ``shift`` is
+23.1 ps at SS and +7.1 ps at FF (run 32f).

3.3 Clock slew
--------------

The clock pins are signed off with a ``BUFx4_ASAP7_75t_R`` driving 10 fF and
the root buffer's input. At the input of each root buffer the own clock
slew check reads 48.7 ps at SS on both clocks. The 50 ps clock slew
limit also holds at the root buffer's input, so the parent must deliver
each clock with an edge at least as fast as that driver gives.

The own clock slew check reads the slew at every pin of both trees
(buffers, gates and the register and memory clock pins), on the extraction
with via resistance, in each mode and at each corner. On the release 3.2
layout no pin is over the 50 ps limit, and the check passes. Its worst
pins are listed below from run 32f, for ``func``, and ``shift`` reads the
same figures at the same pins.

======  ==========  ==========  ================================================  =============================================
Corner  Pins        Worst (ps)  Worst pin                                         Report
======  ==========  ==========  ================================================  =============================================
SS      15,131      48.7        ``clkbuf_0_clk_core/A`` and                       ``runs/release32/clock_slew_func_SS.rpt``
                                ``clkbuf_0_clk_fabric/A``
TT      15,131      42.3        ``clock_balance144749/A``                         run 32f, not kept
FF      15,131      40.2        ``clock_balance144749/A``                         run 32f, not kept
======  ==========  ==========  ================================================  =============================================

Inside the tree the worst pins at SS are the inputs of two balance
buffers, ``clock_balance144749/A`` at 47.4 ps and
``clock_balance144747/A`` at 46.9 ps, and the memory clock gates' outputs
read 43.8 ps at most. On the first layout of this release the write gate
of descriptor memory 0 read 50.6 ps, 24 um from its pin, and a gated
trunk 52.7 ps (section 3.1).

The sign-off's clock check of run 32f reads the slew at the register clock
pins at TT only, where the worst is 25.5 ps, and its electrical check
holds every pin to the 90 ps data limit. The end-of-life report at SS
reads 48.7 ps at ``clkbuf_0_clk_core/A`` as its worst clock pin, with
no pin over (``runs/release32/1g4/SS_func.rpt``). The slew is the same at
both grades.

4 Resets
========

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at
any time, asynchronously to both clocks. Each is synchronized in its own
domain and in the other one, for assertion as well as release, so both
clocks must run while a reset is asserted. No output follows a reset pin
between clock edges outside test mode. The minimum length of each
reset is 8 ``clk_fabric`` periods (22.9 ns) with both clocks running. The
ports behave as below (the specification, section 7.2).

==============  ==========================================  ==========================================
Port            ``rst_core_n`` alone                        ``rst_fabric_n`` alone
==============  ==========================================  ==========================================
DAC lanes       0 on all lanes within 4 core cycles         A running channel keeps playing
``load_ready``  0 after the second edge after the fall      Follows the channels (the specification,
                                                            section 6)
AHB-Lite        A pending crossing access ends with ERROR,  ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0,
                or OKAY up to 3 ``clk_fabric`` edges after  no transfer until 2 edges after release
                the fall, and CSR accesses are served
``irq``         Not cleared                                 0, with the interrupt registers cleared
==============  ==========================================  ==========================================

Both resets keep the memory contents. No order between the two is required.
Both together act as each alone, and an access that needs the crossing ends
with ERROR until both have ended (*Lysekil-AWC: ports and registers*,
section 4). The constraints bound each reset pin to its synchronizers by one
core period (714 ps, or 666 ps in the 1.5 GHz grade) and check no hold from
the pins, so the parent only delivers a clean level no shorter than the
minimum length. No flop has an asynchronous clear or set, so no recovery
or removal check applies. The worst slack on that bound is +538.5 ps at SS
at 1.4 GHz and +490.5 ps at 1.5 GHz, from ``rst_core_n`` into the first
stage of ``u_core_rst``, timed on the sign-off parasitics as the
end-of-life reports are.

The parent can rely on the load port across the resets as described below
(the specification, section 6, and *Lysekil-AWC: ports and registers*,
section 4). ``load_ready`` is a registered output that changes only at
``clk_core`` edges, and the block takes each beat from the same value that
the pin shows. Every beat taken at an edge at which ``load_valid`` and
``load_ready`` are both 1 is written once, also when it is taken at one of
the 2 edges after ``rst_core_n`` falls. From the second edge after the fall
until the third edge after the rise, ``load_ready`` is 0, no beat is taken
whatever the parent offers, and the word that an offered beat addresses
keeps its contents. A fabric reset alone does not touch the load port, so a
beat offered during it or in the first cycle after it is written if it is
taken. The parent may therefore go on offering beats through either reset.
It must count a beat as delivered only at an edge at which ``load_valid``
and ``load_ready`` are both 1, and offer again after the reset any beat that
was not delivered.

In run 32f the testbench ran its 12 tests on the RTL under each
configuration, among them the resets of the minimum length alone, together,
in mid-traffic and in each cycle of a crossing transaction (its
``reset_core``, ``reset_fabric``, ``reset_both`` and ``reset_sweep`` runs),
and every run passed. The runs apply 714 ps in both calls, but for the
test ``reset_ready``, which changes the core period to 666 ps and back
while the core is in reset, and the 1.5 GHz call ran its workload at
666 ps for the power analysis. The same 12 tests passed on the synthesized
and the routed netlist under each configuration. The runs
``reset_core``, ``reset_fabric`` and ``reset_both`` end with the test
``reset_load``, and ``reset_sweep`` with ``reset_ready``. ``reset_load``
cuts bursts on the load port with 27 resets of the minimum length, core,
fabric and both, asserted and released at fixed and random points around
a core edge, nine of them with ``test_mode`` at 1, offers a new beat at
every cycle, and plays every written word back through the channels.
``reset_ready`` drops ``rst_core_n`` at 16 points of the core cycle at
each period with a beat offered at every edge, fails when ``load_ready``
changes other than at a ``clk_core`` edge or stays 1 once the core reset
holds, and plays every taken beat back. The own four-state reset check
found no unknown output after reset, and the own reset sweep passed all
2,000 of its runs (``runs/release32/reset_sweep.rpt``).

The testbench drives every reset edge after power-up outside the time
steps in which either clock is sampled or rises, at most 2 ps after the
time that the test asks for. Outside test mode it checks that
``load_ready`` is 0 at the first three core samples after ``rst_core_n``
rises, and ``reset_both`` ends by asserting each reset with ``test_mode``
at 1. The own reset sweep runs ``reset_core``, ``reset_sweep``,
``reset_test_mode``, ``reset_load`` and ``reset_ready`` with seeds 1 to
200 in the event and the compiled simulator.

Each synchronizer's first stage has one core or fabric period, less setup,
clock-to-output and uncertainty, to resolve, so the MTBF falls with the
core period. ``make mtbf-grades`` computes it at SS with the end-of-life
derate and the resolution time constant (tau) raised by 11%, from tau and
T0 of the kit's cells in circuit simulation. It assumes 1.167e8
handshake level changes a second and 1,000 reset edges a second. The
results of run 32f are listed below against the goal of 1e6 years
(``runs/release32/mtbf_1g4.rpt`` and ``mtbf_1g5.rpt``).

=======  ===========  =============  ==========================================
Grade    Core period  Block MTBF     Weakest synchronizers
=======  ===========  =============  ==========================================
1.4 GHz  714 ps       4.66e8 years   ``u_cdc.u_req_sync`` 4.66e8 years,
                                     ``u_core_rst.g_sync`` 5.09e13 years
1.5 GHz  666 ps       9.12e6 years   ``u_cdc.u_req_sync`` 9.12e6 years,
                                     ``u_core_rst.g_sync`` 9.95e11 years
=======  ===========  =============  ==========================================

At 666 ps, 100 blocks over 15 years expect 1.64e-4 failures. No sign-off
check judges the MTBF. The asynchronous pair of release 3.1, the weakest
reset synchronizer then, is gone.

5 Scan
======

5.1 Chains
----------

All functional flops are mux-D scan flops of the kit on 8 chains,
stitched by location within each clock and reordered by leaf buffer after
the clock tree (the specification, section 9). The flow writes the order as
``scan_order.txt`` (chain, position from ``scan_in``, instance, cell,
clock) and the summary as ``scan_chains.txt``, both part of the hand-off.
The chains of release 3.2 are listed below from those files of its layout
flow. The lengths and polarities are those of releases 1.1 to 3.1.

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
included, are odd in number. The project's scan shift check simulated
the routed netlist through all 8 chains in run 32f, and every chain gave
its bits back after its length in shift clocks with the expected
inversion.

Chain 7 changes clock once. A latch on ``clk_core``, transparent while
``clk_core`` is low, stands between its last core flop and its first fabric
flop, so skew between the two trees cannot lose a bit. The 24 memories and
the 77 spare flops stay outside the chains. The memories have no test access, and their outputs are unknown
to a pattern.

5.2 Shift and capture
---------------------

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz from one source. ``scan_en`` selects the scan input of each scan
flop and opens every clock gate (the channel, memory and register group
gates), and ``test_mode`` passes the reset pins past their synchronizers.
Functional operation needs both at 0.

Case analysis holds both controls in each mode, so a change of ``scan_en``
between shift and capture is not timed by the constraints. Capture is not a
mode of the constraints. Paths between the two clocks are not hold-checked
in any mode, so a capture must not pulse both clocks together. The worst
setup slack in ``shift`` is +2,173.8 ps at SS at both grades
(``runs/release32/1g4/SS_shift.rpt``).

5.3 Scan enable
---------------

``scan_en`` has a network of its own, designed by the layout flow and held
from placement to the routed repair (the specification, section 12.4). On
the release 3.2 layout it drives 11,622 pins, the SE pins of 11,394 scan
flops and 228 clock gates, through 636 buffers and no inverters, up to 18
cells deep. 522 of the buffers are those that the scan insertion placed.
Its delay is measured apart from the constraints, from a change at the pin
through the driving cell of section 2.3 to every SE pin, on the sign-off
parasitics (``make check-scan-enable`` in run 32f,
``runs/release32/scan_enable_SS.rpt`` and
``runs/release32/scan_enable_FF.rpt``). The results are listed below.

======  ===============  =====================================================================  ==============
Corner  Latest (ps)      Pin                                                                    Worst slew (ps)
======  ===============  =====================================================================  ==============
SS      913.2            ``g_channel[0].u_channel.u_sequencer.x_rdata[21]$_SDFFE_PP0P_/SE``     78.40
FF      469.5            ``g_channel[0].u_channel.u_sequencer.x_rdata[21]$_SDFFE_PP0P_/SE``     54.96
======  ===============  =====================================================================  ==============

SS includes the end-of-life derate, and the figures do not depend on the
grade. The test program must change ``scan_en`` at least 2 ns before the
next active edge of either clock, on the way into capture and on the way
back to shift. That allows for the measured delay, an SE setup time of up
to 0.21 ns in the SS libraries and a margin, and is a fifth of the 10 ns
shift period, so a change at the falling edge of the shift clock meets it.
The latest pin plus that setup time comes to 1.12 ns and leaves 0.88 ns of
margin, against 0.94 ns in release 3.1. The hold side, a change of
``scan_en`` just after an active edge, is not measured.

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
two nets 2.70 um apart. The LEF abstract gives each strap's position, with
the M8 straps as further pin shapes. The parent connects to the M9 straps
from the layer above or by continuing them past the die edge. The block has
no power ring.

6.2 Power figures
-----------------

The power analysis adds a stated macro power to the cells' power from the
sustained workload of the testbench at TT (0.70 V). At 1.4 GHz the limits
state 3 mW for each bank, 1 mW for each tap memory and 0.5 mW for each
descriptor memory (54 mW in all), and the 1.5 GHz limits scale them with
the clock to 58 mW. Run 32f measured 89.30 mW at 1.4 GHz over that
workload (7,064.7 ns, 630.9 nJ) and 95.03 mW at 1.5 GHz (6,737.6 ns,
640.3 nJ). The power tables of each analysis, made by
``flow/power_units.py`` from the instance power of run 32f and the routed
netlist (``runs/release32/power_units.rst`` and ``power_units_1g5.rst``),
split it by kind as below.

=======================================================  ===========  ===========
Item                                                     1.4 GHz      1.5 GHz
                                                         (mW)         (mW)
=======================================================  ===========  ===========
Cells, clock network                                     5.92         6.30
Cells, register internal                                 10.35        10.97
Cells, combinational                                     10.85        11.34
Memories, from the kit's Liberty at the same activity    4.79         5.02
Memories, stated power                                   54.00        58.00
Leakage                                                  3.40         3.40
Total                                                    89.30        95.03
=======================================================  ===========  ===========

The same tables give each design unit's power, summed over the four
channels, as below.

==============  ===========  ===========  =====================================
Unit            1.4 GHz      1.5 GHz      Main part at 1.4 GHz
                (mW)         (mW)
==============  ===========  ===========  =====================================
Bank array      55.90        59.69        Stated memory power, 48.00 mW
Clock tree      5.18         5.52         Clock network, 5.18 mW
FIR             5.06         5.27         Combinational, 2.91 mW
Tap RAM         4.59         4.91         Stated memory power, 4.00 mW
Sequencer       4.34         4.64         Register internal, 3.99 mW
Gain            4.33         4.51         Combinational, 2.91 mW
Window          3.23         3.38         Combinational, 1.59 mW
Descriptor RAM  2.74         2.92         Stated memory power, 2.00 mW
Crossbar        1.28         1.36         Register internal, 0.72 mW
Loader          1.21         1.29         Combinational, 0.84 mW
AHB and CDC     0.41         0.43         Register internal, 0.38 mW
Channel output  0.37         0.39         Register internal, 0.25 mW
Other           0.66         0.70         Combinational, 0.41 mW
Total           89.30        95.03
==============  ===========  ===========  =====================================

The row ``Other`` holds the cells that reach no unit: the 1,617 spare cells
and 585 clock buffers, 446 of them balance buffers. The memories' Liberty
power is placeholder internal power, which the sign-off counts on top of
the stated power, so the total is high by up to 4.79 mW at 1.4 GHz and
5.02 mW at 1.5 GHz. Of the 5.73 mW that the 1.5 GHz grade adds, 4.23 mW is
memory power, stated and from Liberty.

The static drop was computed by the drop checks of run 32f (``make
check-ir-bumps`` at 1.4 GHz and ``make check-ir-bumps-1g5`` at 1.5 GHz, each
with the instance power of its own configuration), fed at the bump array of
section 6.3. At both grades the worst drop of both rails is at
``clkbuf_9_2_0_clk_core``, and every rail passes
(``runs/release32/ir_bumps.rpt`` and ``ir_bumps_1g5.rpt``). The figures
are listed below against 3% per rail.

=====  ====================  ====================
Rail   1.4 GHz               1.5 GHz
=====  ====================  ====================
VDD    6.86 mV (0.98%)       7.33 mV (1.05%)
VSS    6.62 mV (0.95%)       7.08 mV (1.01%)
=====  ====================  ====================

The 3% limit is the block's share, and the drop of the parent's grid and
package adds to it.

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
of each rail on the outline of releases 2.0 to 3.2 (the own drop check of
run 21a, on the same outline). At the power of run 32f (89.30 mW and
95.03 mW at 0.70 V) each bump carries about 10.6 mA at 1.4 GHz and 11.3 mA
at 1.5 GHz.

The block's 3% covers the drop from these pads to the cells. The drop in the
package, the bumps and the redistribution layer is the chip's share and
comes on top. Both sign-off configurations feed each rail at the M9 points
under the pads (156 for VDD and 152 for VSS), and the project's own check
(``make check-ir-bumps`` and ``make check-ir-bumps-1g5``) recomputes the
drop with the same feed. A parent that places bumps elsewhere must run that
check again with its own positions.

7 Limits of the models
======================

7.1 Timing models
-----------------

The Liberty models are extracted from the routed block in ``func``, with
``scan_en`` and ``test_mode`` at 0, the sign-off derates and propagated
clocks. They hold no period, so one set serves both grades. The insertion
delay is inside their arcs, so a parent that times with them adds no
latency at the block's clock pins. They leave out the following.

- Crossings between the two clocks, which the block bounds by one core
  period (714 ps or 666 ps) and checked in its sign-off. Each port is
  modelled against its clock only.
- Scan shift, which the parent times with the netlist, the SPEF and the
  ``shift`` constraints.
- Power (section 6.2).
- Corner spread of the wires. The kit has one set of extraction rules, so
  the SPEF of the three corners hold the same parasitics (105.5 pF of wire
  in run 32f) and the corners differ only in their cell libraries.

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
(the specification, section 8.1). At 666 ps the worst bank read keeps
21.1 ps of setup slack at SS (``runs/release32/1g5/SS_func.rpt``), against
69.1 ps at 714 ps (``runs/release32/1g4/SS_func.rpt``). It is the block's
worst setup path at both periods, from bank 0 to
``u_crossbar.read_data_q[239]``, so a real memory that is slower than the
derated 253 ps by more than that fails the 1.5 GHz grade first. The busy
bit of each channel keeps a write and a read of the register file apart
(the specification, section 7.4), not timing. The GDS must be completed
with real memory layouts before the chip's DRC and LVS.

8 Open items
============

The items below remain open on the release 3.2 layout, with their figures.

=========================  ==================================================  ======================
Item                       Figure                                              Source
=========================  ==================================================  ======================
Synchronizer MTBF          9.12e6 years at 666 ps against the goal of 1e6      section 4
                           years, from circuit simulation of the kit's
                           models and judged by no sign-off check
Memory views               typical-only timing, placeholder power              section 7.2
Surviving mutants          2 of 30 under each configuration of run 32f, the    the specification,
                           same two kinds as in releases 2.1 to 3.1, neither   section 9
                           visible at a port under the AHB-Lite wait-state
                           rule
Load beat across a core    a loader that holds its write valid bit while the   design review,
reset                      core reset holds loses the beat taken at the        section 9, row Y4
                           second edge after the fall when the first took
                           none, and ``reset_load`` catches such a copy in
                           9 of 20 seeds and 1 of the 4 sign-off runs with a
                           load phase
Scan capture               not constrained or timed, no ATPG                   section 5
=========================  ==================================================  ======================

The fault of release 3.1 at the load port is closed. ``load_ready`` no
longer falls between clock edges during a core reset, and the testbench
fails on the RTL of release 3.1 in every run of ``reset_ready`` (design
review, section 10, row Z1). The layout holds 77 spare clusters and 154
spare repeaters, 1,617 cells in all (the specification, section 11.3), and
every register has a spare buffer within 10.9 um, on the placed layout
after the clock tree stage and on the routed one
(``runs/release32/spare_reach_placed.rpt`` and ``spare_reach.rpt``).

9 History
=========

9.1 Release 3.1
---------------

Release 3.1 has the DEF SHA-256 187ae89c... Its figures come from run 31d,
the release call, which ran ``make signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of commit 905d7ee from an empty build folder in 89 min
36 s. Under each configuration it gave SIGNOFF PASS with 31 checks passed,
and every own check, the MTBF at both periods and both drop checks passed.
Its record was taken in run 31c on the same layout. Its own check reports,
end-of-life timing reports at both periods, MTBF reports and power tables
are kept in ``runs/release31/``.

Release 3.1 kept the RTL, the function and the outline of release 3.0. A
repeater reserve before the clock tree stage's last legalization brought
every register within 12 um of a spare buffer, the clock slew step moved a
far tree buffer to a nearer net of the same arrival, a step before the
routed repair swapped the clock cells of the latest branches to SLVT, and
the testbench gained the test ``reset_load``. Its ``load_ready`` fell when
``rst_core_n`` fell, between clock edges (design review, section 10, row
Z1), which release 3.2 corrects. The table below compares release 3.1 with
release 3.0, at 714 ps unless the 1.5 GHz grade is named.

========================  ============================  ============================  =======================
Item                      Release 3.0                   Release 3.1                   Source
========================  ============================  ============================  =======================
Setup slack, ``func`` SS  +78.0 ps (+30.0 ps at         +73.9 ps (+25.9 ps at         runs 30b and 31d
                          1.5 GHz)                      1.5 GHz)
Hold slack, worst (FF)    +6.8 ps                       +6.5 ps                       runs 30b and 31d
Power at the workload     90.03 mW (95.80 mW at         90.02 mW (95.79 mW at         runs 30b and 31d
                          1.5 GHz)                      1.5 GHz)
Sign-off skew figure      40.2 ps                       38.1 ps                       runs 30b and 31d
Skew over all sinks, SS,  44.2 ps ``clk_core``          41.9 ps ``clk_core``          ``clock_skew.rpt`` of
late                                                                                  each release
Spare cells               77 clusters, 143 repeaters,   77 clusters, 145 repeaters,   ``spare_reach.rpt`` of
                          1,595 cells                   1,599 cells                   each release
Farthest register from a  16.0 um                       10.7 um                       ``spare_reach.rpt`` of
spare buffer                                                                          each release
``scan_en`` latest SE     860.3 ps                      854.3 ps                      ``scan_enable_SS.rpt``
pin, SS                                                                               of each release
Synchronizer MTBF, SS     2.1e8 years (6.0e6 years at   2.09e8 years (5.97e6 years    ``make mtbf-grades``
                          1.5 GHz)                      at 1.5 GHz)
========================  ============================  ============================  =======================

9.2 Release 3.0
---------------

Release 3.0 has the DEF SHA-256 7a508a8a... Its figures come from run 30b,
the release call, which ran ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit 2e33d56 from an empty build folder in 76 min 28 s.
Under each configuration it gave SIGNOFF PASS with 31 checks passed and
antennas, levels and faults not applicable. ``make signoff`` ended with an
error, because the own spare reach check failed. Every other own check,
the MTBF at both periods and both drop checks passed. Its record was taken
in run 30a on the earlier layout of run 22j. Its own check reports,
end-of-life timing reports at both periods, MTBF reports and power tables
are kept in ``runs/release30/``.

Release 3.0 added the 1.5 GHz grade and kept the function, the 14-cycle
trigger latency, the outline, the pins, the pin order and the LEF abstract
of release 2.1, so a parent built around release 2.1 kept its floorplan,
pin connections, port budgets and supply feed and took the new Liberty
views and constraints. The loader's beat address and data registers take
the pins at every edge, and synthesis and the layout flow run at 666 ps.
The layout has a designed ``scan_en`` network, a leaf balance window of
24 ps, a rule that holds the SLVT share, a clock slew step that acts at
45 ps on the route estimate, and a slew repair on the routed extraction
that works to 10% under the limit (the specification, sections 12.3 and
12.4). The table below compares release 3.0 with release 2.1. The figures
of release 2.1 come from run 21a and ``runs/release21/``, and those of
release 3.0 from run 30b and ``runs/release30/``, at 714 ps unless the
1.5 GHz grade is named.

========================  ============================  ============================  =======================
Item                      Release 2.1                   Release 3.0                   Source
========================  ============================  ============================  =======================
Core clock grades         1.4 GHz (714 ps)              1.4 GHz and 1.5 GHz (666 ps)  sign-off
                                                        from one layout               configurations
Outline, pin shapes and   section 1                     unchanged                     routed DEF of each
order, LEF pins                                                                       release, frozen check
Loader beat registers     take the pins with the        take the pins at every edge   specification,
                          handshake                                                   section 12.3
Clock insertion delay,    340.1 ps ``clk_core``,        370.6 ps ``clk_core``,        runs 21a and 30b
mean at SS                361.4 ps ``clk_fabric``       373.7 ps ``clk_fabric``
Fabric delay buffers      6                             7                             routed netlist
Skew over all sinks, SS,  46.8 ps ``clk_core``          44.2 ps ``clk_core``          ``clock_skew.rpt`` of
late                                                                                  each release
Sign-off skew figure      42.5 ps                       40.2 ps                       runs 21a and 30b
Port slack, ``func``      +18.6 ps input setup at SS,   +85.4 ps input setup at SS    runs 21a and 30b
                          +45.6 ps output hold at FF    (+37.4 ps at 1.5 GHz),
                                                        +41.6 ps output hold at FF
Liberty views at SS       DAC lanes up to 555.8 ps,     559.0 ps, 288.7 ps, 495.3 ps  hand-off Liberty of
                          trigger hold 208.8 ps,                                      each release
                          AHB-Lite setup 382.6 ps
Power at the workload     89.27 mW                      90.03 mW (95.80 mW at         runs 21a and 30b
                                                        1.5 GHz)
Static drop, worse rail   8.40 mV (1.20%)               8.32 mV (1.19%), 8.89 mV      runs 21a and 30b
                                                        (1.27%) at 1.5 GHz
Setup slack, ``func`` SS  +18.6 ps                      +78.0 ps (+30.0 ps at         runs 21a and 30b
                                                        1.5 GHz)
Hold slack, worst (FF)    +6.9 ps                       +6.8 ps                       runs 21a and 30b
``scan_en`` network       1,217 buffers and 309         658 buffers, no inverters,    ``scan_enable_SS.rpt``
                          inverters, 35 deep            17 deep                       of each release
``scan_en`` latest SE     1,425.4 ps                    860.3 ps                      ``scan_enable_SS.rpt``
pin, SS                                                                               of each release
Spare cells               77 clusters, 142 repeaters,   77 clusters, 143 repeaters,   ``spare_reach.rpt`` of
                          1,593 cells                   1,595 cells                   each release
Farthest register from a  10.9 um                       16.0 um, 46 registers over    ``spare_reach.rpt`` of
spare buffer                                            12 um                         each release
Synchronizer MTBF, SS     2.1e8 years                   2.1e8 years (6.02e6 years at  ``make mtbf`` and
                                                        1.5 GHz)                      ``make mtbf-grades``
========================  ============================  ============================  =======================

Every arc of the Liberty views moved with the new layout and its later
clock, and every hold requirement at SS grew, by 18.5 ps on AHB-Lite to
79.9 ps on the trigger. The mean ``clk_core`` arrival rose by 30.5 ps at
SS, because the tree builder made two more levels above the ungated leaves
and the leaf balance put a buffer ahead of 301 leaves (the specification,
section 12.4). The 46 registers of the channel 0 sequencer in the gap
beside descriptor memory 0 lay 12 to 16.0 um from the nearest spare
buffer, over the specification's 12 um, because the repeater step found
no free site there.

The figures of release 3.0 that the table above leaves out and that
release 3.1 changed are listed below from run 30b and ``runs/release30/``,
at 714 ps unless the 1.5 GHz grade is named.

==============================  ======================================================================  ============================
Item                            Release 3.0                                                             Source
==============================  ======================================================================  ============================
Reference registers, hand-off   ``g_channel[3].u_channel.u_sequencer.g_queue[3].slope_q[10]$_DFF_P_``   hand-off SDC
``func``                        and ``u_ahb_slave.ctrl_q[19]$_SDFFE_PP0P_``
Port slack, ``func``            output setup +201.0 ps at SS (+153.0 ps at 1.5 GHz), input hold         run 30b, ``SS_func.rpt``,
                                +33.0 ps at SS and +7.2 ps at FF, output hold +98.4 ps at SS            ``FF_func.rpt``
Liberty views                   load port setup -108.4 ps, hold 277.6 ps at SS and 177.6 ps at FF,      hand-off Liberty
                                clock to output at SS 539.6 ps on ``load_ready`` and 905.6 ps on
                                AHB-Lite
Clock insertion delay, mean at  273.7 and 218.8 ps ``clk_core``, 271.6 and 213.2 ps ``clk_fabric``      run 30b
TT and FF
Skew over all sinks, SS         44.2 / 41.1 ps ``clk_core``, 36.9 / 30.0 ps ``clk_fabric``, late /      ``clock_skew.rpt``
                                early
Fabric tree                     7 delay buffers, mean 3.1 ps past the core mean at SS                   layout log, run 30b
Clock wire above the leaf       13,895.4 um ``clk_core`` and 585.1 um ``clk_fabric`` on M6 and M7       ``clock_layers.rpt``
buffers
Clock slew                      44.0 ps inside the tree at SS, 35.4 ps at TT and 33.2 ps at FF          ``clock_slew_func_SS.rpt``,
                                                                                                        run 30b
Clock slew step                 3 drivers sized at 49.0, 54.9 and 47.0 ps on the route estimate,        layout log, run 30b
                                2 tree buffers moved at 45.0 ps, ``clk_fabric`` root 51.3 ps
Shift mode                      setup +2,266.0 ps at SS, hold +17.6 ps at SS and +6.8 ps at FF          ``SS_shift.rpt``, run 30b
Reset recovery, SS              +353.5 ps (+305.5 ps at 1.5 GHz)                                        run 30b
Reset sweep                     1,200 of 1,200 runs passed, without ``reset_load``                      ``reset_sweep.rpt``
``scan_en`` at FF               latest SE pin 426.8 ps                                                  ``scan_enable_FF.rpt``
Power by kind, 1.4 GHz          6.40 mW clock network, 10.50 register internal, 10.94                   ``power_units.rst``
                                combinational, 4.79 memory Liberty, 54.00 stated, 3.41 leakage,
                                over 7,064.7 ns (636.0 nJ)
Static drop, VDD                7.56 mV (1.08%), 8.09 mV (1.16%) at 1.5 GHz                             ``ir_bumps.rpt``,
                                                                                                        ``ir_bumps_1g5.rpt``
Wire capacitance                104.1 pF                                                                run 30b
Bank read setup slack, SS       +80.8 ps (+32.8 ps at 1.5 GHz)                                          ``SS_func.rpt``
==============================  ======================================================================  ============================

9.3 Release 2.1
---------------

Release 2.1 has the DEF SHA-256 008e71ef... Its figures come from run 21a,
the record call, which ran ``make signoff SIGNOFF_FLAGS=--record`` in the
development checkout and gave SIGNOFF PASS with 30 checks passed and every
own check passed. Run 21b, the release call, ran ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 9dbe0c2 from an
empty build folder, rebuilt the same DEF and gave SIGNOFF PASS with 31
checks passed and every own check passed. Its own check reports and
end-of-life timing reports are kept in ``runs/release21/``.

Release 2.1 keeps the outline, pins, pin order, RTL and synthesized netlist
of release 2.0, and its placement and clock tree stage are those of release
2.0. On the sign-off parasitics of release 2.0 the memory clock chain head
``clock_memory_1071`` read 50.05 ps at SS, over the 50 ps clock slew limit,
and a second head on the same net, ``clknet_7_8_0_clk_core``, read 49.8 ps
(design review, section 7, row V2). Both hang 24 um from the net's BUFx12f
driver, which the flow had sized on the placement estimate before the
chains were added. A step after global routing now sizes the driver of
every clock net whose loads read over 50 ps on the route estimate one size
up. On this layout it took that one driver to a BUFx16f and then to a
BUFx24, and the detailed routing and every later stage were run again. The
routed database, GDS, netlists, SPEF, LEF, Liberty views and constraints
are therefore new, and the pin order and scan order files are unchanged.

A parent built around release 2.0 keeps its floorplan, pin connections,
port budgets and supply feed. It must take the new LEF, Liberty and
constraints and time its side again. The table below compares release 2.1
with release 2.0. The figures of release 2.0 come from its release call,
run 20c, and from ``runs/release20/``, and those of release 2.1 from run
21a and ``runs/release21/``.

========================  ============================  ============================  =======================
Item                      Release 2.0                   Release 2.1                   Source
========================  ============================  ============================  =======================
Outline, pin shapes and   section 1                     unchanged                     routed DEF of each
order, LEF pins                                                                       release, frozen check
LEF abstract              M1 to M7 obstruction from     from x = 1.080 um             hand-off LEF of each
                          x = 1.069 um                                                release
RTL, netlist, placement,  release 2.0                   unchanged                     sign-off inputs, flow
tree stage, scan order                                                                databases and scan
                                                                                      order files
Resized clock driver      ``BUFx12f_ASAP7_75t_L``       ``BUFx24_ASAP7_75t_L``        routed netlist,
                                                                                      section 3.1
Worst clock slew, SS      50.0 ps at                    48.7 ps at the root buffer    ``SS_func.rpt`` of
                          ``clock_memory_1071``, one    inputs, none over             each release
                          pin over 50 ps
Clock insertion delay,    339.6 ps ``clk_core``,        340.1 ps ``clk_core``,        runs 20c and 21a
mean at SS                361.7 ps ``clk_fabric``       361.4 ps ``clk_fabric``
Register skew at SS,      45.9 ps ``clk_core``,         46.8 ps ``clk_core``,         ``SS_func.rpt`` of
late                      11.4 ps ``clk_fabric``        11.1 ps ``clk_fabric``        each release
Sign-off skew figure      40.7 ps                       42.5 ps                       runs 20c and 21a
Port slack, ``func``      +20.8 ps input setup at SS,   +18.6 ps input setup at SS,   runs 20c and 21a
                          +46.1 ps output hold at FF    +45.6 ps output hold at FF
Liberty views at SS       DAC lanes up to 554.7 ps,     555.8 ps, 208.8 ps, 382.6 ps  hand-off Liberty of
                          trigger hold 206.9 ps,                                      each release
                          AHB-Lite setup 380.3 ps
Power at the workload     89.26 mW                      89.27 mW                      runs 20c and 21a
Static drop, worse rail   8.46 mV (1.21%)               8.40 mV (1.20%)               runs 20c and 21a
Setup slack, ``func`` SS  +20.8 ps                      +18.6 ps                      runs 20c and 21a
Hold slack, worst (FF)    +6.8 ps                       +6.9 ps                       runs 20c and 21a
``scan_en`` latest SE     1,419.7 ps                    1,425.4 ps                    ``scan_enable_SS.rpt``
pin, SS                                                                               of each release
========================  ============================  ============================  =======================

Every arc of the Liberty views moves with the new routing, by at most
5.6 ps on a functional port (the setup of ``load_data[26]`` at SS) and
6.9 ps on a scan port (``scan_out[5]`` at SS). The constraints name other
reference registers on ``clk_core`` (section 2.2), and the settle time of
``scan_en`` stays at 2 ns (section 5.3).

The testbench of release 2.0 drove a reset edge in the same time step as a
sampling of the ports, and its checks could then read ``load_ready`` before
the design had lowered it. It failed ``reset_core`` on 3 and
``reset_sweep`` on 9 of 200 seeds in that way, with no fault of the design.
The bench of release 2.1 steps every reset edge off those steps, checks
that ``load_ready`` is 0 at the first two core samples after a core reset
ends, and ends its ``reset_both`` run with the resets in test mode. The
RTL is unchanged, so the function at the ports is that of release 2.0.

The figures of release 2.1 that the table above leaves out are listed below
from run 21a and ``runs/release21/``, at 714 ps.

==============================  ======================================================================  ==========================
Item                            Release 2.1                                                             Source
==============================  ======================================================================  ==========================
Reference registers, hand-off   ``g_channel[1].u_channel.u_window.g_fifo[31].place_q[7]$_DFF_P_``       hand-off SDC
``func``                        and ``u_ahb_slave.req_op_q[0]$_DFFE_PP_``
Port slack, ``func``            output setup +138.5 ps at SS, input hold +44.1 ps at SS                 run 21a, ``SS_func.rpt``,
                                and +11.2 ps at FF, output hold +111.1 ps at SS                         ``FF_func.rpt``
Liberty views                   load port setup -4.9 ps, hold 231.0 ps at SS and 151.5 ps               hand-off Liberty
                                at FF, clock to output at SS 574.1 ps on ``load_ready``
                                and 923.6 ps on AHB-Lite
Clock insertion delay, mean at  251.2 and 201.6 ps ``clk_core``, 262.3 and 205.9 ps                     run 21a
TT and FF                       ``clk_fabric``
Skew over all sinks, SS         46.8 / 39.9 ps ``clk_core``, 13.8 / 15.1 ps ``clk_fabric``,             ``clock_skew.rpt``
                                late / early
Fabric tree                     6 delay buffers, mean 21.3 ps past the core mean at SS                  layout log, run 21a
Clock slew inside the tree, SS  44.5 ps at ``clkbuf_leaf_2__013149_``, none over 50 ps                  ``clock_slew_func_SS.rpt``
Shift mode                      setup +2,147.3 ps at SS, hold +18.2 ps at SS and +6.9 ps                ``SS_shift.rpt``, run 21a
                                at FF
Reset recovery, SS              +474.0 ps                                                               run 21a
Reset sweep                     1,200 of 1,200 runs passed                                              ``reset_sweep.rpt``
``scan_en`` network             1,217 buffers and 309 inverters, 35 deep, latest SE pin                 ``scan_enable_SS.rpt``,
                                696.9 ps at FF, latest clock gate 1,310.3 ps at SS                      ``scan_enable_FF.rpt``
Power by kind                   6.38 mW clock network, 10.40 register internal, 10.27                   ``power_units.rst``
                                combinational, 4.84 memory Liberty, 54.00 stated, 3.37
                                leakage, over 7,064.7 ns (630.7 nJ)
Static drop, VSS                7.62 mV (1.09%), worst at ``clkbuf_7_1__f_clk_core``                    ``ir_bumps.rpt``
Wire capacitance                109.4 pF                                                                run 21a
Synchronizer MTBF, SS           2.1e8 years                                                             ``make mtbf``
==============================  ======================================================================  ==========================

9.4 Release 2.0
---------------

Release 2.0 is a derivative with new base masks. Its outline is smaller,
so the chip's floorplan must make room for the new outline and take the
new pin positions, LEF and timing views. The function is that of release
1.3: the lanes are muted after an underrun, now by the RTL in the base
layers, with every spare cell free for the next change. The pin order, the
edge of every pin, the grouping, the port budgets and the supply bump
array stay. The table below compares release 2.0 with release 1.3.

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
Power at the workload     89.2 mW                       89.3 mW                       runs 13c and 20c
Static drop, worse rail   7.3 mV (1.05%)                8.5 mV (1.21%)                own check
Setup slack, ``func`` SS  +33.0 ps                      +20.8 ps                      runs 13c and 20c
Hold slack, worst         +6.7 ps                       +6.8 ps                       runs 13c and 20c
========================  ============================  ============================  =======================

Every arc of the Liberty views moved with the new layout.

The spares stand in the base layers as the specification lists them
(section 11.3). Each is named ``spare_<cluster>_<kind>_<cell>_<n>``, or
``spare_r<n>_buf_BUFx4f_0`` for a repeater, has its inputs on its tie net
and its output open, and carries the property ``spare_region`` with the
placement region that holds it. ``make eco-spares`` lists them by region.

9.5 Release 1.3
---------------

Release 1.3 is the tape-out base of release 1.2 with spare cells, and on it
the lane mute as a metal-only change (specification, sections 3.4 and 11).
Its views are those of the changed layout. A parent built around release
1.2 keeps its floorplan, pin connections, port budgets and supply feed. It
must take the new views, because the whole base layout was built again
with the spares, and it must expect the lanes to hold 0 after an underrun.
The table below compares release 1.3 with release 1.2.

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

Every arc of the Liberty views moves with the new layout. The lane outputs
keep their timing, because the mute acts on the lane register's clear and
the lane register still drives the pins through the same cells.

The spares for the chip's next change stand in the base layers as the
specification lists them (section 11.3). Each is named
``spare_<cluster>_<kind>_<cell>_<n>``, has its inputs on the cluster's
``spare_<cluster>_tie_lo`` net and its output open, and carries the
property ``spare_region`` with the placement region that holds it. The lane
mute used 18 of them. At commit 2cf3701, which keeps release 1.3 buildable,
``make eco`` rebuilds the change and ``build/eco/final/eco_spares.rpt``
lists the spares used and those left in each region.

9.6 Release 1.2
---------------

Release 1.2 is a full rebuild from the RTL (``FIR_TAPS`` = 2) that keeps the
outline, pins, pin order, LEF pins and port budgets of release 1.1. Its
sign-off held ports, pins, pin order and outline to those of release 1.1.
Inside, every memory clock is gated by the memory's own enable, 196 further
clock gates replace the hold multiplexers of wide register groups, and the
reset synchronizer fix of the release 1.1 ECO is in the RTL, where the
crossing's synchronizers also lost the cells between their stages. Scan
enable has a buffer tree of its own, and the layout flow repairs setup to
15 ps. The figures of release 1.2 come from the full sign-off of its layout
(DEF SHA-256 418478f6...), called run 12, and from the layout flow's final
reports of the same layout. Those of release 1.1 come from run 10, its
release sign-off, or from the layout flow's reports of its layout.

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

The reference registers of release 1.2 were
``g_channel[0].u_channel.u_window.g_fifo[13].place_q[0]$_DFF_P_`` on
``clk_core`` and ``u_cdc.payload_wdata_q[8]$_DFFE_PP_`` on ``clk_fabric``,
and those of release 1.1 were
``g_channel[1].u_channel.u_window.transport_q[31]$_DFF_P_`` and
``u_ahb_slave.irq_status_q[0]$_SDFF_PP0_``. The release 1.2 layout delayed
the fabric tree by 8 buffers (release 1.1 by 6) and hung its 28 memory clock
gates on 53 ``BUFx12f_ASAP7_75t_L``.

9.7 Release 1.1
---------------

Release 1.1 is the layout of release 1.0 (``FIR_TAPS`` = 2, run 8) with the
reset synchronizer ECO of run 9, which takes the cells out from between the
stages of every reset synchronizer. It changed 24 cells near the five reset
synchronizers and rerouted 47 nets. The outline, pins, pin order, the
placement elsewhere and the clock tree are those of release 1.0, so a
parent built around release 1.0 keeps everything and takes the views of
release 1.1. The table below compares the two from their release
sign-offs, runs 8 and 10, and the MTBF script of each layout.

========================  ============================  ============================  =======================
Item                      Release 1.0                   Release 1.1                   Source
========================  ============================  ============================  =======================
Cells changed             none                          3 added, 17 removed,          ECO goals, run 10
                                                        1 resized, 3 moved, 47 nets
                                                        rerouted
Synchronizer MTBF,        9.8e4 years                   5.4e6 years                   ``make mtbf``
tau x 1.11
Hold slack, worst (FF)    +11.7 ps                      +7.5 ps                       runs 8 and 10
Clock skew, sign-off      31.8 ps                       31.4 ps                       runs 8 and 10
Setup slack, ``func`` SS  +14.9 ps                      +14.9 ps                      runs 8 and 10
Power at the workload     185.4 mW                      185.4 mW                      runs 8 and 10
Static drop, worse rail   2.27%                         2.27% (15.9 mV)               runs 8 and 10
========================  ============================  ============================  =======================

Hold became worst on the abutted link of the asynchronous reset pair of
``load_ready``, whose first stage the ECO moved next to its second.
