.. ==========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ==========================================================================

=========================
Lysekil-AWC design review
=========================

1 Scope
=======

The plan and the requirements were given to separate reviews that had no
part in the plan. Each finding below is a failing case, and each case was
traced step by step through the plan's text: the specification's rules,
tables and budgets, and for the physical findings the flow scripts that
carry them out. Where a finding says so, a probe of a layout gave its
figures. The plan and the specification carry every fix, and each row
names the testbench run (``+test=NAME``) or layout run that covers it. Runs
are described in the verification plan, and layout runs in the run records.

2 First review
==============

The findings of the first review of the plan are listed below.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
R1   The channel clock gate opened only while arming, running or     high      The gate covers only window, FIR and gain, and is enabled by    ``workload``, ``reset_sweep``, the
     draining, so an armed channel never saw the trigger and a                 the core reset or any state other than IDLE. Sequencer, RAM     four-state simulation after reset
     reset from a random start left the lanes at random values                 wrappers and the lane register run on the free clock
R2   The kit's bank model ORs writes, its tap model is an empty      high      The project's own model of each macro, with the kit's LEF and   ``load`` (reloads a bank with a second
     stub, and its register file model has other ports than the LEF            Liberty                                                         waveform and plays it)
R3   A crossfade of two streams cannot pass one read port and one    medium    The crossfade is a gain envelope; seams between channels are    ``seams``
     FIR                                                                       complementary ramps
R4   The tap memory has no write mask, so two 32-bit writes of one   high      The core holds the low half and writes the word with the high   ``ahb``
     tap word lose the low half                                                half; the order is specified
R5   The latency table counted the bank read one edge short          low       Latency recounted edge by edge                                  ``workload`` latency and spread figures
R6   A reset of one side replays or invents a command through a      high      Crossing flops of both sides reset while either reset is        ``reset_sweep``, ``reset_core``,
     toggle handshake                                                          asserted, a reset exchange, and ERROR until ready               ``reset_fabric``
R7   A descriptor write can meet the arm's read of the two-clock     high      Busy bit set by the arm write, cleared only by a later idle     ``ahb`` (writes in each fabric cycle
     macro                                                                     snapshot; writes to a busy channel get ERROR                    after an arm)
R8   The conflict counter crossed as loose bits                      medium    The counter crosses inside the status snapshot of the           ``conflict``, the crossings check
                                                                               handshake
R9   ``load_ready`` accepted a beat in the cycle a core reset        medium    ``load_ready`` is its register ANDed with the synchronized      ``reset_ready``, ``reset_core``
     arrived                                                                   core reset, and the beats taken up to the edge at which the
                                                                               reset reaches it are written (row Z1)
R10  The south band could not hold the channels                      high      Outline from the first synthesis; descriptor memories beside    Placement run record, region densities
                                                                               their groups; channel regions reach into the bank band
R11  The bank read budget used cell delays faster than the kit's     high      Budget from kit figures; see row C3                             Placement timing of the bank read
R12  Port registers behind the channel gate arrived late             medium    Port registers on ungated branches                              Sign-off clocks check, port slack
R13  The drop analysis counted only the macros                       medium    Cell power from the workload plus macro power; straps over      Sign-off drop check
                                                                               the cell bands
===  ==============================================================  ========  ==============================================================  ======================================

3 Second review
===============

The cases of the second review are listed below. The table gives what the
specification now says and where it is shown.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
C1   A reset that asserts asynchronously into synchronous-reset      high      Every synchronous reset is synchronized on assertion as well    ``reset_fabric``, ``reset_sweep``
     flops splits a synchronizer and its edge detector, which                  as release. The toggle handshake is replaced by a four-phase
     decodes as a command; a cleared sending toggle does the same              level handshake, in which a reset only lowers a request
C2   A fabric reset clears the busy bit of a playing channel, and a  high      Busy is set by either reset and cleared only by an idle         ``reset_fabric``, ``reset_core``
     busy bit set by a reset could never clear                                 snapshot of a transaction sent after the setting event
C3   The bank read route exceeds 150 um and 16 inputs need four      high      Read data registers in the middle of the bank band, a           Placement timing of the bank read
     select levels                                                             transport register in the channel column on the spare edge,
                                                                               four select levels. The trigger latency becomes 14
C4   An AHB read of a playing channel's descriptors or taps meets    high      Descriptor and tap reads of a busy channel get ERROR and never  ``ahb``
     the sequencer on the only read port                                       reach the read port
C5   Integer delay and filter history at a seam had two readings     medium    The delay fills the start of the segment's own slot with        ``seams``, ``random``
                                                                               zeros; one FIR runs over the whole stream
C6   Conflicts depended on an undefined read-ahead schedule          medium    Fetches and the credit rule are specified exactly, and the      ``conflict``
                                                                               model follows them; bank occupancy is bounded
===  ==============================================================  ========  ==============================================================  ======================================

4 Release 1.2 review
====================

The cases below were worked through the power and area recovery plan of
release 1.2 and through the layout built from its changes. The last column
gives the fix's result on the release 1.2 layout.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
G1   On the routed release 1.2 layout at SS the clock pins of the    high      Keep at least one BUFx12f between the tree and every memory     Fixed in the flow. ``make
     gates of banks 0 and 1 see 62.7 and 62.3 ps, the descriptor               gate, as in release 1.1, so that a tree net carries no more     check-clock-slew`` on the release 1.2
     read gate of channel 0 58.3 ps and three leaf buffer inputs up            than one 2.3 fF pin for each hung memory. The clock tree        layout: worst 48.7 ps at SS (the
     to 60.1 ps, against the 50 ps clock limit, in func and in                 script stops when a net that it hung a memory on is over 36 ps  fabric root input, as in 1.1), no pin
     shift (release 1.1: 48.7 ps worst). A gate within 20 um of its                                                                            over 50 ps; sign-off electrical passed
     leaf now hangs with no buffer on the leaf's input net, here                                                                               (run 12)
     clknet_10_6__f (a BUFx8, 64 um of wire, three leaves and three
     gates, 30 fF). The ICGx8DC clock pin is 5.7 fF against 2.3 fF
     for the BUFx12f it replaces, and repair_clock_tree leaves
     these nets as they are (60.3 ps already at the tree stage)
G2   The gated branches use up the skew that the tree leaves to      medium    Balance the queue entry and window place gates in the tree so   Open as a margin: sign-off clock skew
     routing. The builder ends at 57.2 ps of clk_core skew (65.7 ps            that the builder ends within 45 ps again, and hold the tree     50.7 ps against 60 ps (run 12), ``make
     before its repair) against its own bound of 45 ps, and the                stage's skew to that bound in the flow. If that cannot be       check-clock-skew`` passed. The queue
     routed register skew at SS is 49.9 ps against 34.3 ps in                  reached, the queue entries go back to hold multiplexers         gates stay
     release 1.1, 10 ps inside the 60 ps limit. The latest register
     is a sequencer queue entry behind its gate
     (g_queue[10].gain_q, 433.8 ps). Not failing on this build
G3   The specification times each enable against a gate clock one    medium    Give the budget in the specification with the measured gate     Budget corrected in section 8.2. Every
     gate delay ahead of the registers. The channel gates' clocks              lead and the gate's own setup, and keep a stated margin on      gate enable met in sign-off slack at
     come about 210 to 250 ps ahead, each memory gate sits one leaf            every clock gate enable from the tree stage on. The memory      SS (run 12, worst setup +21.9 ps)
     buffer ahead of the registers that launch its enable, and                 gate is the smallest ICG that keeps its macro clock pin within
     ICGx8DC needs about 75 ps of enable setup at SS (46 ps for                50 ps, not ICGx8DC in every case
     ICGx5). At the tree stage the tap memory gate's enable (tap_ce
     through advance and head_ready) fails by 206 ps at SS with the
     end-of-life derate, and the route closes it at +22.4 ps only
     after 24,500 cells are resized. The descriptor read gates keep
     45.2 ps and the window place gates 56.4 ps
G4   In one release 1.2 build the stages of u_cdc.u_ack_sync and of  low       Share the leaves last in the clock tree script and again after  Fixed in the flow. ``make mtbf`` now
     u_fabric_rst.g_sync ended the tree stage on different leaves              routing repair, and stop the flow when a pair is split          refuses a pair not pin to pin on one
     of clk_fabric (leaf 11 and 9, leaf 4 and 6). The second pair                                                                              clock net, and all 8 pairs pass on the
     is 34 ps apart with 10.9 ps of hold at FF on a dont_touch net                                                                             release 1.2 layout
     that hold repair cannot buffer. The leaf sharing runs right
     after the builder, ahead of the fabric root delay, the memory
     chains and repair_clock_tree, and no later step checks it. The
     next build kept all 8 pairs together
G5   No check sees the 28 memory gates. The idle gate check watches  low       Extend the idle gate check to the memory gates, so that a       ``make check-gate-idle`` counts the 28
     only the four channel gates, and sign-off replaces a mutant of            gated macro clock edge comes exactly at the edges with ce, wen  memory clocks in all 12 runs
     a power-saving enable that changes no output. A memory gate               or ren, count the gated edges in the workload run, and repeat   (workload: 11,873 of 247,344 edges
     with its enable tied high passes every bench, gate-level and              the power breakdown on the release 1.2 layout                   pass), bad case caught;
     equivalence run, and the saving of section 8.2 is not measured                                                                            ``runs/release12/power_units.rst``
     on release 1.2
===  ==============================================================  ========  ==============================================================  ======================================

The items below were checked on the same layout and sources and need no
change.

========================================  ======================================================================
Item                                      Result
========================================  ======================================================================
Clock gate enables at SS and FF with the  Met on the routed layout: setup from +22.4 ps, hold from +51.4 ps
end-of-life derate
Hold into gated registers and memories    Met: queue entries +13.3 ps, tap sets +12.3 ps, window places +15.8
                                          ps, design minimum +6.8 ps
Scan shift through the gates              Met in shift mode: setup +311 ps, hold +6.8 ps, no slew violation on
                                          the scan enable tree
Clear of awc_sync one clock later         Breaks no claim of sections 7.2 to 7.4. Every reader of req_sync is
                                          held by the same clear, both readers of ack_sync by fabric_xrst, and
                                          both clears last at least 2 cycles. t_r of u_req_sync rises from 552.5
                                          to 607.3 ps
Complement stages of awc_reset_sync       The asynchronous pair's second stage never resolves an event, and the
                                          bypass has the right polarity in both modes
Resets behind the new gates               No gated register has a reset, and the channel gate's enable holds the
                                          core reset
Memory gate placement                     1.3 to 5.5 um from the macro clock pins and 32 to 34 ps at the pins,
                                          in a build with the memory and queue gates
Descriptor memory crossing                Write gate enabled from a fabric register, read gate from the core, no
                                          new path between the clocks. The sign-off crossings check passed on
                                          the release 1.2 layout (run 12)
Function of the release 1.2 sources       Sign-off design and bench checks pass, with all 12 runs
========================================  ======================================================================

5 Release 1.3 review
====================

The plans for the spare cells (specification, section 11) and the lane mute
(section 3.4) were given to a separate review with the requirements. Its
cases were worked on the release 1.2 netlist, DEF and parasitics, with
small timing models of the planned paths at SS with the end-of-life derate.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
M1   The plan drove each lane's clear net, a buffer tree to 32 NOR   high      A spare BUFx12f after the NAND2x1 drives the clear's loads.     ECO sign-off electrical and slack
     gates, from the spare NAND2x1 alone. Modelled at SS: 587.5 ps             The first buffer on the flag's wire stands within 12 um of the  checks (run 13b). A first change on
     of slew on channel 0 with 33 pins over 90 ps, and setup -81.8             flag register, and the base places a spare repeater within      a base without repeaters put the
     ps. The flag register, an SDFHx1 driving two loads, reaches               11 um of every register (section 11.2), because the clusters    channel 1 flag at 90.7 ps with 13.9
     90 ps at about 13 um, and the plan buffered only beyond the               are up to 22 um away                                            um of new wire
     NAND2x1's 28 um
M2   No signed-off layout carried the spares. Placing them changes   high      Release 1.3 is two layouts: the base, release 1.2's RTL with    Base sign-off (run 13a), then the
     placement, tree and routing, so the sign-off of 1.2 does not              the spares, signed off on its own, and the mute as a change     change's sign-off with the base as
     carry over                                                                on that base                                                    its frozen start (run 13b)
M3   The spare register is dont_touch, which stops the tree builder  medium    Its clock pin is tied low, so no clock net reaches it. A        The base flow passed the tree stage
     where a clock reaches it, and a change that uses it adds a                change that uses it must list the new sink in its frozen        with all spare registers in place
     clock sink that the frozen clock tree comparison would refuse             comparison (section 11.1)                                       (run 13a)
M4   The lattice alone left 13 registers beyond 24 um, the fill      low       The lane rows take no cluster, their clusters stand in the      ``make check-spare-reach``: farthest
     clusters then took 14.5 of the 18 um of free lane row in                  rows north of them, and the area goal was set from the final    register 21.9 um; sign-off goals
     channel 1, and the area goal assumed 64 clusters                          count of 75 clusters before the first sign-off build            (run 13a)
===  ==============================================================  ========  ==============================================================  ======================================

Row G2 of the release 1.2 review is closed on the release 1.3 base: the
tree stage delays early leaves into a 30 ps window, and the sign-off clock
skew is 35.7 ps, the own check 39.2 ps late and 33.8 ps early at SS (run
13c, ``runs/run13_release.rst``, section 2).

The items below were checked and need no change.

========================================  ======================================================================
Item                                      Result
========================================  ======================================================================
Edges of the mute                         Seven register stages from the window register to the lane register,
                                          so E + 1 and E - 7 in section 3.4 hold. The stop, last group, arm and
                                          reset cases hold. A stop and a new arm cannot fall within 7 cycles,
                                          because of the crossing handshake
Hold on the mute path at FF               At least 155 ps of path, no risk
Tie cells                                 No fanout or capacitance limit on the tie outputs, no arcs, and tie
                                          fanout repair runs before the spares exist
Spare register and scan                   Only scan flops are stitched, so the spare registers stay out of the
                                          chains
``base_layers`` and rerouted nets         The item compares cells and places, fill included. The router may
                                          move neighbouring wires, which only the clock layer report sees
========================================  ======================================================================

6 Release 2.0 review
====================

The plan of release 2.0 (specification, sections 8.3, 10.2 and 11) was
given to a separate review with the requirements, which hunted in the five
places that the tighter outline presses: the densest regions, the south
pin pitch, the grid and bump array, the skew of the shorter trunks and the
spare reach. Each case was traced through the plan and the flow scripts
that carry it out, and probed on copies of the first layouts of the new
outline with the project's own extraction and checks. Three of the five
places gave a failing case.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
N1   The first memory balance moved each late memory's chain one     high      Each chain is built again from the chosen net's pin nearest     make check-clock-slew and check-clock-
     net up the tree as it stood, with no check of slew or length.             the memory, so no trunk gets a long branch, the registers'      skew on the release layout (run 20b):
     On layout 20-3 the own slew check read 17 clock pins over 50              window is measured again every round, and each memory keeps     no clock pin over 50 ps, worst 48.7 ps
     ps at SS, worst 68.2 ps at a memory chain's first buffer, and             the net that left it least outside the window (section 8.3). A  at the root as in release 1.3; skew
     the four descriptor write chains on the fabric root's delay               gate whose first buffer drives leaves more than 70 um apart     over all sinks 42.4 ps late on
     chain made every fabric register 55.5 ps later, for 51.1 ps of            gets a twin for the far leaves. Chains may stay on the fabric   clk_core and 12.3 ps on clk_fabric
     fabric skew over all sinks after routing                                  delay chain, where the window check holds them
N2   The channel columns lose 6.2 to 6.7% of their rows and end 69   medium    The outline stays, since the target sets it. The cost is        Sign-off goals on the release layout:
     to 76% full, placement repair rebuilds about 3,900 cones, and             stated in section 10.2, and the area goal of 11,972 um2 is      11,913.5 um2 (run 20b)
     layouts 20-3 and 20-7 read 11,983 and 12,012 um2 in the flow's            judged at sign-off on the release layout. The tree-stage
     summary, about 11,996 and 12,025 um2 at sign-off with the                 changes of N1 ended between 11,900 and 11,929 um2 on the
     ties, over the goal of 11,972 um2                                         flow's summary in layouts 20-8 to 20-13
N3   No free site for a spare repeater within 10 um of four          low       The reach check measures between cell centres, as the repeater  make check-spare-reach on the release
     registers in the 3.5 um gap beside descriptor memory 0                    step places them. The repeater step's warning stays, since the  layout (run 20b): every register
     (warning FLW-0894 on layout 20-1), one of them 12.39 um from a            check holds every register to 12 um                             within 21.9 um of a cluster and 10.9
     spare buffer between centres, which the reach check passed at                                                                             um of a spare buffer
     11.99 um because it measured cell origins
===  ==============================================================  ========  ==============================================================  ======================================

The places below gave no failing case.

========================================  ======================================================================
Item                                      Result
========================================  ======================================================================
South pin pitch and lane order            206 pins on M5 tracks, lanes at 24 tracks (1.152 um), channel 0 west
                                          and LSB first. Lane 3 ends 4.56 um short of the load port, as in
                                          release 1.3, and lane 2 ends 8.26 um short of lane 3 (9.50 um)
Grid and bump array                       156 VDD and 152 VSS feed points under 12 bumps of each rail, as in
                                          release 1.3. The top VDD straps on M6 and M8 end 10.42 and 5.02 um
                                          below the core edge (release 1.3: 1.78 um), and a drop estimate on
                                          layout 20-3 read 1.06% on VDD, the north strip 3.5 mV
Lane rows, gaps and bank band             Lane boxes 75 to 82% full with up to 26 hold buffers, the
                                          descriptor gaps 82 to 84% full, no data pin over 90 ps; repair
                                          buffers between the bank rows 711 um2 (release 1.3: 713 um2)
Spare clusters                            77 clusters, the farthest register 22.0 um and the farthest row
                                          site 22.33 um from a cluster
Scan links through a clock inverter       The tree stage stopped on layout 20-1 where repair had sized a scan
                                          link's inverter up to a CKINVDCx16, which the chain scripts do not
                                          trace. Clock inverters are kept out of repair
========================================  ======================================================================


7 Release 2.1 review
====================

The hand-off of release 2.0 was read as an integrator and a verification
owner would take it over. The bench's failing seeds were traced in the
event simulator, each report that the hand-off names was read against the
layout, and the reset checks of the fixed bench were probed with faulty
design copies (testbench description, section 3, and the reset sweep's
description, section 6). The cases that failed are listed below.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
V1   ``reset_core`` seed 9 and ``reset_sweep`` seeds 17 and 18       medium    Every reset edge after power-up is moved out of the             make check-reset-sweep: 2,000 runs
     failed with "load_ready is 1 while rst_core_n is low". The                announcement and edge steps of both clocks, by 2 ps at most,    pass, and the bench without its
     bench drove the reset in the step 1 ps before an edge, and the            and a guard fails any reset edge in those steps. The design     step-off trips the guard in 677 runs
     check of that step ran before the synchronizer's nonblocking              was not at fault: ``load_ready`` fell in the same step          of seeds 1 to 200 (release 3.2)
     update took ``load_ready`` to 0
V2   On the sign-off parasitics the release 2.0 tree read 50.05 ps   high      The own extraction takes the via resistance of the platform's   make check-clock-slew on the release
     at ``clock_memory_1071/A`` at SS, over the 50 ps limit. Own               RC settings and reads 50.0 ps there. After global routing, a    2.1 layout (run 21a): 48.7 ps at the
     slew check passed at 45.1 ps on an extraction without via                 clock net whose loads read over 50 ps on the route estimate     root pins, 44.5 ps at most elsewhere
     resistance. Two memory chain heads had been hung on the net               gets its driver one size up. The net's BUFx12f became a BUFx24
     24 um from its BUFx12f after the tree was sized
V3   The delay of the ``scan_en`` tree was not measured, and the     low       An own report lists arrival and slew at every SE pin at SS      make check-scan-enable (run 21a), and
     notes asked the test program only to let it settle                        and FF from the sign-off parasitics, and the integration        the integration notes, section 5.3
                                                                               notes state the settle time
V4   A top level that resets the loader from the pin, past both      medium    ``load_ready`` must be 0 at the first two core samples after    make probe-reset: the fixed bench
     synchronizers, and a test bypass that takes the reset pin                 the pin rises, outside test mode, and the run ``reset_both``    fails the first copy in every run
     uninverted both passed the bench of release 2.0 and the first             ends by asserting each reset with ``test_mode`` at 1            and the second in every run of
     fixed bench                                                                                                                               ``reset_both``
V5   A loader that writes a beat refused during a core reset passes  low       Release 3.1 adds the test ``reset_load``, which changes the     make probe-reset in run 31d: the
     every bench, because the bench offers the same beat again                 offered beat at every cycle of a reset and offers a new beat    fixed bench catches the copy in every
     after the reset                                                           in the first cycle after it (section 9, X2)                     run (31d: seeds 1 to 20)
===  ==============================================================  ========  ==============================================================  ======================================


8 Release 3.0 plan review
=========================

The plan of the 1.5 GHz grade (specification, section 12) was read against
the RTL, the constraints, both sign-off configurations, the layout settings
and the release 2.1 reports before the grade's layout was closed. No
timing, layout or simulation was run for the review. The faults it found
are listed below with the run that closes each.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
W1   Both grades sign off one layout, but the 1.4 GHz configuration  high      The 1.4 GHz goals take the grade's bounds, 12,330 um2 and 93    Run 30b: cell area and power goals of
     kept 2.1's bounds of 11,972 um2 and 91 mW while the grade                 mW, once run 22b read 12,542 um2 and 92.8 mW on the first 666   both configurations
     allows 12,330 um2 and 98 mW; 2.1 already read 11,914 um2 and              ps layout (specification, section 12.5)
     89.3 mW, and the grade adds logic, so the 1.4 GHz call fails
W2   The bank read (-8.4 ps at 666 ps) was grouped with the deep     medium    The bank read is judged on its own in section 12.3. Its paths   Run 22h read 9.3 ps on the bank read
     arithmetic, but its worst path is 10 stages with 253 ps of                are repaired with the rest, and the routed repair aims at 20    and run 22i 10.3 ps; run 30b reads
     memory clock-to-output and 63 ps of skew; repair reaches only             ps. A later clock on the read data registers stays in reserve   32.8 ps
     its select and wire
W3   The loader change removed the line that the reset probe's       medium    The probe's refused-beat copy keeps only its edit of            make probe-reset in run 30b: 5 cases
     refused-beat copy edits, so make probe-reset and with it make             ``beat_valid_q``; the specification's list of multiplexer       as recorded (the load beat still
     signoff stop                                                              groups no longer names the beat register                        missed by both benches, V5)
W4   The routed setup repair aimed at 10 ps, the goal itself, and    medium    The routed setup margin is 20 ps and the routed hold margin 8   Run 22h: bank read 9.3 ps at sign-off
     the routed hold repair at 6 ps against the 5 ps goal                      ps, each set after a sign-off run read under its goal           against 10.5 ps in the flow; run 22f:
                                                                                                                                               hold 5.4 ps at FF with a 6 ps margin
W5   The run that section 12.2 cites was not in the repository, its  low       The run record gives the runs, their reports and excerpts;      ``runs/run22_grade.rst`` and
     end count did not match the own report, and the table left out            section 12.2 gives both counts and every group                  ``runs/excerpts/run22a_grade.txt``
     the AHB and ``other`` groups
===  ==============================================================  ========  ==============================================================  ======================================

Further faults came from the grade's own runs. The write register,
which followed the pins at every edge with the first loader change, took
1.6 mW more in the wires to the 16 banks (run 22f, 98.3 mW at 1.5 GHz); it
again loads only valid beats (run 22h). Sign-off read 2.4 ps of hold at
FF in shift on ``scan_in[6]`` (run 22h), an end that the flow's hold repair
had left alone. The flow times the scan inputs against the reference
registers that the tree stage chose, where sign-off chooses them on the
routed tree. The flow now repairs the scan inputs with 8 ps more, and run
22i reads 6.8 ps at FF in shift, set by the reset synchronizer.

The own clock slew check of run 22j read 52.4 and 52.1 ps at SS at two
tree buffers 41 and 54 um from their BUFx24 leaf driver, over 50 ps, where
the global-route estimate had read 45 ps, and stopped the own checks of the
release call on that layout. The step after global routing now acts at
45 ps and moves such far tree buffers toward a driver that cannot be sized
further (run 22n: 48.7 ps, skew over all sinks 43.9 ps). That move put four
clock gate SE pins at 94 ps at SS, over the 90 ps limit, in sign-off's
electrical check; the routed repair now mends slew to 10% under the limit
(run 22o).

One fault stays open. On the layouts of the grade, 46 registers in the gap
beside descriptor memory 0 lie 12 to 16 um from the nearest spare buffer,
beyond the 12 um of the specification (section 11.2), because the repeater
step finds no free site within reach there (N3 of section 6 described the
gap as full). The own spare reach check fails on them, and a metal-only
change on those registers must take a spare buffer farther away or a
spare cluster.



9 Release 3.1 review
====================

The hand-off of release 3.0 was read against its own reports and the
README, and the verification gap V5 was taken up again. The faults found
are listed below with the run that closes each.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
X1   46 registers in the gap beside descriptor memory 0 lie 12 to    medium    Before the clock tree stage's last legalization, each register  make check-spare-reach-placed and
     16 um from a spare buffer on the 3.0 layout, because the                  still without a spare buffer within 11 um gets a repeater on    check-spare-reach in the release call
     repeater step after detailed placement found no free site                 the nearest sites whether or not a cell stands there, and       (run 31d); the 3.0 layout of run 30b
     there                                                                     legalization moves those cells aside (specification, section    is the check's bad input (16.0 um)
                                                                               11.2)
X2   A loader that writes a beat refused during a core reset passes  medium    The test ``reset_load`` changes the offered beat at every       make probe-reset in run 31d records
     every bench (V5), because the bench offers the same beat again            cycle of a reset, offers a new beat in the first cycle after    the load beat case as caught by the
     after the reset                                                           it, and reads every written word back through the channels      fixed bench; sign-off bench runs
X3   The record was written on the layout of run 22j, not on the     low       Both configurations are recorded on the release layout (run     Record 20 of 20 in both sign-offs of
     released one, and holds 21.0 ps of setup at 666 ps where the              31c), whose DEF the release call then rebuilds                  run 31d
     release reads 30.0 ps
X4   The README gave a stale ECO base and a stale worst group, and   low       The README is written again for 3.1, and the excerpt generator  README section 1 and
     each excerpt of run 30b repeated its source line                          drops a source line that its head brings along                  ``runs/excerpts/run30b_signoff.txt``
X5   The mean ``clk_core`` arrival at SS rose from 340.1 to 370.6    low       Specification section 12.4 gives the cause from a trace of      ``runs/release30/clock_stages.rpt``
     ps in 3.0 with no stated cause                                            every register's clock path: two more builder levels and the
                                                                               leaf balance buffers, a uniform shift
===  ==============================================================  ========  ==============================================================  ======================================

The test of X2 was then probed with faulty copies of the loader, each with
one fault at a reset (``make probe-reset-load``, the reset sweep's
description, section 7). The cases that the first version of the test
missed, or catches only in part, are listed below.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
Y1   A loader that writes the beat shown at the release while        medium    In half the rounds the offered beat keeps changing after the    make probe-reset-load in run 31d:
     ``load_ready`` is still 0 passed, because the first beat after            release until ``load_ready`` rises                              caught in 20 of 20 seeds and 3 of 3
     the reset was held until taken, so the wrong write carried the                                                                            sign-off runs
     right word and data
Y2   A loader that drops the first beat after a core reset to the    medium    In half the rounds the first beat after the reset goes to the   make probe-reset-load in run 31d:
     word still in its write register passed the sign-off runs and             word of the last beat taken before it                           caught in 19 of 20 seeds and 3 of 3
     16 of 20 seeds, because that word was seldom offered again                                                                                runs
Y3   reset_load ran only with ``test_mode`` at 0, where the          medium    9 of the 27 rounds hold ``test_mode`` at 1 through the reset,   make probe-reset-load in run 31d: the
     synchronized reset reaches the loader after the pipeline has              so that the synchronizer outputs follow the pin                 write valid clear and the write
     emptied; a write valid bit or write register cleared by the                                                                               register reset caught in 20 of 20
     reset lost the last beat only in test mode                                                                                                seeds and 3 of 3 runs
Y4   A write valid bit held while the core reset holds keeps the     low       None. reset_ready offers a beat at every edge; a round with no  make probe-reset-load records the copy
     valid bit of the beat taken at edge k + 1, so it loses the                beat at k + 1 and one at k + 2 would catch it                   caught in 9 of 20 seeds of reset_load
     beat taken at k + 2 when k + 1 took none (in test mode, the                                                                               and in 1 of the 4 sign-off runs with a
     last beat before the fall when the edge before it took none)                                                                              load phase (release 3.2, open)
===  ==============================================================  ========  ==============================================================  ======================================

Further faults came from the layout runs of this release (``runs/run31_release.rst``).
A first reserve of repeater sites before the placement stage's own
legalization moved the registers slightly (run 31a), and the clock tree built on them
hung a level-8 buffer 36 um from its BUFx24 driver, beyond bank 8 and
descriptor memory 2. The pin wires of bank 8 fill M6 there, and the global
router took that trunk 150 um around the memory band. Its far buffer read
74.6 ps of slew at SS and the skew over all sinks was 73.5 ps. The reserve
now runs before the tree stage's last legalization, so the tree is built on
the placement of release 3.0. The clock slew step also moves a far buffer
that a pull left far to a nearer ungated net whose arrival is within 5 ps.
On the next layout (run 31b) the window FIFO gates of channel 0 ended 45.9 ps after
the earliest sink on the routed extraction. A step before the routed repair
now swaps the clock cells that serve only sinks later than 42 ps after the
earliest to their SLVT twins, 11 cells, and the own check reads 41.9 ps
(run 31c).

One weakness was found by reading the routed stage. The extraction ahead
of the SLVT rule after the routed repair (``flow/route_timing.tcl``) was
not made for timing, so the rule read the parasitics that the routed
repair left. Release 3.2 extracts for timing there (section 10).

10 Release 3.2 review
=====================

The load port of release 3.1 was read against the integration notes' rule
that every output is held until the edge, and the fault below was found.
Its fix is in the RTL and the testbench of release 3.2.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
Z1   ``load_ready`` fell when ``rst_core_n`` fell, between clock     high      ``load_ready`` is its register ANDed with the synchronized      ``reset_ready`` as a phase of the
     edges, through the asynchronous reset pair of the earlier                 core reset that every core register uses, so it changes only    sign-off run ``reset_sweep``, at 714
     releases. Near the next edge the parent's register could take             at ``clk_core`` edges, and the beat register samples that same  and 666 ps; it fails on the RTL of
     1 and the beat register 0, so a counted beat was never                    net. Beats taken at the 2 edges after the fall are written.     release 3.1 in every run
     written, and the beat register could go metastable                        The asynchronous pair is removed (specification, section 6)
===  ==============================================================  ========  ==============================================================  ======================================

The other outputs were checked for the same fault by reading the RTL. The
AHB-Lite outputs that a reset drives (``ahb_hreadyout`` and ``ahb_hresp``)
and the slave's transfer decision take the synchronized fabric reset, and
the DAC lanes and ``irq`` are registers, so outside test mode no output
follows a reset pin between clock edges.

The layout of the new netlist met three faults of the flow
(``runs/run32_release.rst``). The SLVT rule stopped at its first batch
that took setup under the routed margin and left 31.1% SLVT, over the 28%
bound; it now tries a failing batch again in halves and reads each cell's
slack before its batch, on an extraction made for timing, and ends at
27.5%. The write gate of descriptor memory 0 was placed on the site of the
halo's end cap, in a row segment that it shared with the read gate, and
legalization moved it 23 um from its pin (50.6 ps at SS); the memory gates
are now held on free sites beside their pins. One gated trunk net, routed
22 um longer than its global route, read 52.7 ps; a clock driver over
46 ps on the routed extraction now takes an SLVT twin or a larger SLVT
buffer. The own clock slew, cell mix and skew checks pass on the release
layout (run 32f).

