.. ==========================================================================
.. run31_release.rst
.. Release 3.1 layout runs, record and release call
.. ==========================================================================

===============================================
Run 31: release 3.1, layout, record and release
===============================================

1 Spare reach
=============

On the layout of release 3.0 (run 30b) the own spare reach check failed:
46 registers in the gap beside descriptor memory 0 lay 12 to 16 um from a
spare buffer, the farthest ``g_queue[15].slope_q[0]`` of channel 0 at
16.0 um. The repeater step ran after detailed placement and found no free
site in that gap. That layout is the check's bad input for this release.

Run 31a reserved the sites before the placement stage's own legalization,
with a repeater on the nearest sites of every register without a spare
buffer within 10.5 um, whether or not a cell stood there. The placed layout
read 10.4 um at most, the routed one 10.8 um. The registers moved by up to
1.4 um in that legalization, and the clock tree built on them differed from
3.0's. A level-7 trunk driven by a BUFx24 in the column between banks 8
and 9 reached a level-8 buffer 36 um away beyond bank 8 and descriptor
memory 2. The pin wires of bank 8 fill M6 over it (the global route's
congestion map reads 46 overflowing gcells in the column x = 140 to 150 um,
y = 80 to 90 um), and the router took the trunk down below the memory band
and back, 153 um of wire for a span of 72 um.

::

    clock slew func  slow     15249 pins  11425 sinks  worst  74.6 ps  4 over 50 ps
    clk_core   late   11152    375.9    449.4     73.5      73.5  FAIL

The clock slew step pulls such a buffer toward its driver, and legalization
put it back, because the pulled place lay on descriptor memory 2. The step
now moves a buffer that a pull left far to the nearest ungated net of the
same clock whose driver is at least 5 um nearer and whose arrival is within
5 ps of the old driver's. On the same placement the far buffer went to a
memory chain's net at 313.8 against 310.0 ps, the slew fell to 48.9 ps and
the skew over all sinks to 51.3 ps, still over the 45 ps goal.

Run 31b keeps the placement stage of release 3.0 unchanged and reserves the
sites before the clock tree stage's last legalization instead, after the
tree is built on 3.0's placement. Two repeaters serve the 76 registers that
had no spare buffer within 11 um, in the gaps beside descriptor memories 0
and 3. The tree stage's report equals 3.0's (clk_core at SS from 351.9 to
380.6 ps, 3.0: 351.7 to 380.4 ps), the slew read 48.7 ps, and the skew over
all sinks 45.9 ps, set by the gated window FIFO places of channel 0 at 430
to 432 ps.

Run 31c adds a step before the routed repair: on the routed extraction,
every clock cell that serves only sinks later than 42 ps after the earliest
is swapped to its SLVT twin, which has the same footprint and pins.

::

    [INFO FLW-0908] clk_core sinks from 386.8 to 432.7 ps at SS, 45.9 ps apart
    [INFO FLW-0908] clk_core sinks from 386.8 to 428.6 ps at SS, 41.8 ps apart
    [INFO FLW-0910] 11 clock cells on late branches swapped to SLVT

The runs compare as listed below. Figures are those of the own checks on
the routed layout, and of sign-off's timing checks where named.

==========================================  ===========  ===========  ===========  ===========
Figure                                      3.0 (30b)    31a          31b          31c
==========================================  ===========  ===========  ===========  ===========
Farthest register from a spare buffer       16.0 um      10.8 um      10.7 um      10.7 um
Clock slew at every tree pin, SS            48.7 ps      74.6 ps      48.7 ps      48.7 ps
Skew over all sinks, ``clk_core``, late     44.2 ps      73.5 ps      45.9 ps      41.9 ps
Setup at 666 / 714 ps, sign-off             +30.0 /      +31.2 /      --           +25.9 /
                                            +78.0 ps     +79.2 ps                  +73.9 ps
Hold, sign-off                              +6.8 ps      +5.5 ps      --           +6.5 ps
==========================================  ===========  ===========  ===========  ===========

Run 31c is the release layout (DEF SHA-256 187ae89c...). ``make
check-spare-reach-placed`` reads 10.7 um on its placed layout after the
tree stage and ``make check-spare-reach`` 10.7 um on the routed one. The
spare cells number 1,599 (1.99% of 80,503 placed cells): 77 clusters, 143
repeaters after detailed placement and 2 before the tree's legalization.

2 Record
========

Run 31c wrote the record of both configurations on the release layout in
the development build with ``signoff run CONFIG --record --only
bench,size,placement,routing,power,timing``, one call for
``signoff/lysekil_awc.toml`` and one for ``signoff/lysekil_awc_1g5.toml``.
Each passed the 13 checks that it ran and wrote 18 figures to
``runs/signoff.csv``: setup +73.9 and +25.9 ps, hold +6.5 ps, power 90.02
and 95.79 mW, cell area 11,832.8 um2. The rest of sign-off ran on the same
layout under the 1.5 GHz configuration beside it (13 checks, among them
equivalence, frozen, LVS, DRC, power and drop, all passed).

3 Release calls
===============

A first release call, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit b89b039, was stopped after 28 minutes. Its rebuilt check
failed 6 of 8 views, because the Liberty views and SDCs of 3.0 were still
committed, and its idle gate check failed the three sign-off runs with the
reset_load phase. In the test-mode rounds of that phase the core reset
follows the pin and rises between core edges, the channel's gate, whose
enable holds the reset, passes the next edge, and the check had sampled
the reset at the falling edge before it. The views that the call built
were committed, and the check now counts no gated edge while the channel's
reset is 1 (commit 905d7ee).

Run 31d, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
commit 905d7ee from an empty build folder, took 89 min 36 s and ended with
status 0. It rebuilt the layout of run 31c (DEF 187ae89c...) and gave
SIGNOFF PASS with the release bars under both configurations
(``runs/excerpts/run31d_signoff.txt``). The lines below are from its logs.

::

    SIGNOFF PASS lysekil_awc: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lysekil_awc_1g5: 31 passed; not applicable: antenna, levels, faults
    spare reach: pass
    reset sweep: PASS 1600 runs (4 tests x 200 seeds x 2 simulators)
    load probe: PASS 8 cases as in the table of tests/reset_sweep/README.rst
    mtbf: PASS design MTBF at least 5.97e+06 years
    mtbf: PASS design MTBF at least 2.09e+08 years
    IR drop: pass, every rail within 3 % of 0.7 V

Every own check passed and failed on its bad inputs. The figures of both
configurations are listed below.

===========================================  =================  =================
Figure                                       3.1 at 1.4 GHz     3.1 at 1.5 GHz
===========================================  =================  =================
Setup slack, ``func``, SS, end-of-life       +73.9 ps           +25.9 ps
Hold slack, worst corner and mode            +6.5 ps            +6.5 ps
Power at the workload, TT                    90.02 mW           95.79 mW
Standard cell area, spares included          11,833 um2         11,833 um2
Cells as placed                              80,503             80,503
Sign-off clock skew                          38.1 ps            38.1 ps
Static drop, worst rail                      1.17% (8.2 mV)     1.25% (8.8 mV)
Synchronizer MTBF, SS, tau x 1.11            2.1e8 years        6.0e6 years
Coverage, lines and branches                 99.5%, 99.4%       99.5%, 99.4%
Mutants, all and control                     93.3%, 100%        93.3%, 100%
===========================================  =================  =================

The mutant check's survivors are 13 and 20, as in 3.0. Setup at 666 ps
reads 4.1 ps less than on the 3.0 layout (+30.0 ps). Its worst group is
now the bank read at +25.9 ps (3.0: +32.8 ps), ahead of the FIR at +28.6
ps and the other group at +28.8 ps (``runs/release31/1g5/SS_func.rpt``).

The test command (``.ci/run``) passed on a clean clone of commit 905d7ee
with an empty HOME in 17 min 35 s, and its layout had the same DEF SHA-256.
Earlier, on commit 8f3d1f0 with the first version of the new test, it had
passed in 16 min 17 s with the same DEF.

