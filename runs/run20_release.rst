.. ==========================================================================
.. run20_release.rst
.. Release 2.0 outline, layouts and sign-off runs
.. ==========================================================================

=====================================================
Run 20: release 2.0, the derivative on a new outline
=====================================================

1 Runs
======

Run 20 builds release 2.0 from the RTL with the lane mute: synthesis, the
outline of 63% starting utilization (236.52 by 157.68 um, specification,
section 10.2) and the flow of release 1.3, changed where a report of the
new layout gave the cause. The synthesized netlist has 56,119 cells and
8,356 um2 (release 1.3's base: 56,901 and 8,424 um2). The layouts are
listed below with the flow's final figures (setup at SS, hold at FF); the
own skew and clock slew checks ran on some of them from their own
extraction.

======  ==========================================================  =========  =========  ===========  ===========  ==============
Layout  Change                                                      Setup      Hold (FF)  Cell area    Own skew     Clock slew
======  ==========================================================  =========  =========  ===========  ===========  ==============
20-1    New outline; clusters of four rows in narrow gaps           tree stage stopped (FLW-0851)
20-2    20-1 with a longer bound on scan links to their outputs     tree stage stopped (FLW-0851)
20-3    Clock inverters kept out of repair; memory chains moved     +21.4 ps   +7.0 ps    11,983 um2   --           17 pins over
        one net up the tree while late                                                                            50 ps
20-5    Chains built again from the chosen net's nearest pin,       +16.9 ps   +6.9 ps    11,918 um2   --           66.8 ps (5)
        best net kept
20-7    20-5 with BUFx24 for slow nets of the strongest driver      +9.1 ps    +6.8 ps    12,012 um2   --           56.9 ps (2)
20-8    20-7 with far leaf buffers moved halfway to their driver    +14.6 ps   +7.1 ps    11,903 um2   45.2 ps      --
20-9    20-8 with the memory target 12 ps inside the window         +13.5 ps   +7.0 ps    11,903 um2   --           60.5 ps (2)
20-10   Gated fan-out nets split by distance, twin among the far    +16.8 ps   +7.0 ps    11,901 um2   49.7 ps      73.1 ps (3)
        loads behind an ICGx4; window measured each round
20-11   Twin halfway between gate and loads, gate ICGx8DC           +19.7 ps   +6.9 ps    11,929 um2   43.0 ps      52.3 ps (3)
20-12   Loads parted at their widest gap                            +22.0 ps   +6.9 ps    11,925 um2   44.0 ps      48.7 ps
20-13   20-12 with the emptied chain nets removed: the release  +20.6 ps   +6.9 ps    11,900 um2   42.4 ps      48.7 ps
        layout
======  ==========================================================  =========  =========  ===========  ===========  ==============

The own skew is the late view at SS over all sinks, memory clock pins
included. The clock slew is the worst tree pin at SS, with the number of
pins over 50 ps from the flow's final report where the own check did not
run. Layouts 20-4 and 20-6 were stopped during the tree stage.

2 Causes and fixes
==================

The first placement on the new outline stopped at the tap stage: the gaps
beside the descriptor memories hold 3.5 um of free rows between keep-outs,
too narrow for a two-row spare cluster, and a point that fell before a
row's first site found no start. Clusters now take four rows where two do
not fit, and start at the row's first site. Layouts 20-1 and 20-2 then
stopped in the tree stage, where the scan chain scripts could not follow a
link: placement repair had sized a link's inverter up to a CKINVDCx16,
which they do not trace. Clock inverters are now kept out of repair. The
bound on a link's buffers was also raised from 40 to 120, which the
design review (row N1 notes) found was not the cause.

Memory clocks. On release 1.3 the own skew check over all sinks reads
56.8 ps on ``clk_core`` and 181.2 ps on ``clk_fabric``, because every
memory's chain hung on the nearest leaf's input. The first balance on
20-3 moved late chains up the tree and left 17 clock pins over 50 ps and
every fabric register 55.5 ps later (design review, N1). From 20-5 each
late chain is built again from the pin of a higher net nearest the memory,
and from 20-10 the registers' window is measured again each round. The
goal of 45 ps over all sinks took three attempts: 45.2 ps on 20-8 (four
memory pins 5 to 6.5 ps after the window on extraction), then the target
moved 12 ps inside the window (20-9), then the window measured each round
with the gated fan-out split (20-11 and 20-12, 43.0 and 44.0 ps).

Gated fan-out. A queue gate of channel 1 drives leaves in its column and
in the strip beside the descriptor memory, 50 to 60 um apart, and its
first buffer's far leaves read 57 to 67 ps after routing. A BUFx24 (20-7)
and far leaves moved halfway to the driver (20-8, 20-9) did not hold on
every layout. A twin of the buffer for the far leaves keeps every leaf's
depth; placed among the far loads behind an ICGx4 it took its own input to
73 ps (20-10), and the first parting by distance from the driver put loads
of both sides on the twin (20-11). Parting the loads at their widest gap,
with the twin halfway and the gate an ICGx8DC, gave 48.7 ps worst, at the
root as in release 1.3.

Dangling nets. The own clock layer check failed on 20-12 with 175 clock
nets reached from no clock port: the chain rebuild destroyed the old
buffers but left their emptied output nets. They are now destroyed too
(20-13).

3 Area
======

The channel columns lose 6.2 to 6.7% of their rows, placement repair
starts from -373 ps (release 1.3: -328 ps) and rebuilds about 3,900
logic cones, and the flow's final cell area lies between 11,901 and
12,012 um2 over the layouts above, against the goal of 11,972 um2 (sign-off
adds the tie cells, about 14 um2). The release layout reads 11,900 um2 in
the flow and 11,913.5 um2 at sign-off, 58 um2 under the goal. Release 1.3's
base read 11,795 and 11,809 um2. The final cells fell from 84,364 to 81,762
in the flow's count, but repair rebuilt more logic and sized more cells up
in the denser columns.

4 Sign-off runs
===============

The runs are listed below.

=====  ======================================================================
Part   What was run
=====  ======================================================================
20b    ``signoff run signoff/lysekil_awc.toml --record`` on layout 20-13
       (DEF SHA-256 26294bfb..., commit 04a7713: the flow of 489f630 and
       the views of that layout), then every own check, ``make mtbf`` and the drop check
20c    ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
       commit ce7ea96 from an empty build folder, in one call
=====  ======================================================================

A record run on layout 20-12 was stopped after 25 minutes, with every
check so far passed, when the own clock layer check failed on that layout
(section 2).

Run 20b gave SIGNOFF PASS with 30 checks passed (antenna, levels and faults
not applicable, record written). Its figures: power 89.26 mW at the
workload, cell area 11,913.5 um2, 82,062 placed cells, setup +20.8 ps at SS
with the end-of-life derate, hold +6.8 ps at FF, shift setup +2,147 ps,
sign-off clock skew 40.7 ps, die 37,294.5 um2 on 36,447.7 um2 of rows,
coverage 99.5% of lines and 99.4% of branches, mutants 93.3% and 100% of
control mutants with the survivors of release 1.3 (13 and 20). The own
checks on the same layout all passed and failed on their bad inputs: skew
over all sinks 42.4 ps late and 35.8 ps early on ``clk_core`` and 12.3 and
14.0 ps on ``clk_fabric``, clock slew 48.7 ps at the root, clock layers
clean, SLVT 20.7%, drop 1.21% on VDD and 1.10% on VSS, MTBF at least
2.17e8 years, LEF pins with release 1.3's names, edges and order (318
moved), every register within 21.9 um of a cluster and 10.9 um of a spare
buffer, floorplan 62.96%.

Run 20c, the release call, took 56 min 44 s of wall time. It rebuilt the
layout with DEF SHA-256 26294bfb..., equal to the record run's, and gave the
lines below (``runs/excerpts/run20_signoff.txt``).

::

    SIGNOFF PASS lysekil_awc: 31 passed; not applicable: antenna, levels,
    faults

The record passed (20 of 20 figures), the goals passed (15 of 15: die area
37,294.5 um2 of 37,295, power 89.26 mW of 91, cell area 11,913.5 um2 of
11,972, placed cells 82,062 of 88,000, setup +20.8 ps, hold +6.8 ps at
every corner and mode), the frozen comparison with release 1.3's ports
and pin order passed (2 of 2), and the rebuilt views passed (7 of 7). Its
figures equal run 20b's. In the same call every own check and ``make mtbf``
passed and failed on its bad input, with the figures of run 20b, and the
drop check read 8.46 mV (1.21%) on VDD and 7.67 mV (1.10%) on VSS. ``make
handoff`` then built every view in the same checkout.

The formal proof of mutant survivor 20 was added to the own checks after
the release call. It ran at commit af41aab and gave the expected result in
each of its four cases (``runs/release20/formal_results.txt``,
``tests/formal/README.rst``).

5 Not done
==========

- The bench cases for the reset race of seeds 9, 17 and 18 were not
  written; the bench is locked for this release.
- No metal-only change was made on release 2.0; the frame ran only without
  a change (``make eco-spares``).
- The area goal was not given margin: the release layout is 58 um2 under
  it, and the tree stage alone moved the area by up to 111 um2 between
  layouts.
