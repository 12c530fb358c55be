.. ==========================================================================
.. run21_release.rst
.. Release 2.1 bench, clock slew fix and sign-off runs
.. ==========================================================================

==========================================================
Run 21: release 2.1, the bench's reset race and clock slew
==========================================================

1 Bench
=======

On the bench of release 2.0, ``reset_core`` with seed 9 and
``reset_sweep`` with seeds 17 and 18 failed with "load_ready is 1 while
rst_core_n is low". A copy of that bench with trace probes
(``tests/reset_sweep/trace.py``, ``runs/excerpts/run21_reset_trace.txt``)
shows the order of events in the failing step of seed 9, 1 ps before core
edge 9939 at 7,096.088 ns: the test process sets ``rst_core_n`` to 0, the
core checks then sample it with ``load_ready`` still 1, and only then does
the synchronizer flop's nonblocking update take ``load_ready`` to 0, in the
same step. The design held ``load_ready`` high for no time after the reset
fell, so the race was the bench's and the RTL is unchanged.

The clocks now publish their next sampling step, every reset edge after
power-up is moved out of the sampling and edge steps of both clocks by at
most 2 ps, and a guard fails any reset edge that lands there (testbench
description, section 3). The sign-off runs gave the same output as before
except ``reset_both`` seed 8, whose reset moved by 2 ps.

A probe of the fixed bench with five faulty design copies found two faults
that neither bench caught (design review, V4): a loader reset from the pin
past both synchronizers, and a test bypass that takes the reset pin
uninverted. The bench now holds ``load_ready`` at 0 at the first two core
samples after a release, and ``reset_both`` ends with resets in test mode.
A loader that writes a refused beat during a reset is still missed (V5).
The first attempt added the test-mode resets as a thirteenth sign-off run,
which the sign-off design check refused, since it takes twelve at most.

The sweep results on the bench of release 2.0 and on the fixed bench are
listed below (``make check-reset-sweep``, 200 seeds, both simulators).

============  =====================  =========  ======================================
Bench         Test                   Failing    Seeds
============  =====================  =========  ======================================
release 2.0   ``reset_core``         3 of 200   9, 52, 85
release 2.0   ``reset_sweep``        9 of 200   17, 18, 72, 73, 81, 88, 93, 160, 192
fixed         ``reset_core``         0 of 200   --
fixed         ``reset_sweep``        0 of 200   --
fixed         ``reset_test_mode``    0 of 200   --
============  =====================  =========  ======================================

Each failing run of the bench of release 2.0 stopped on "load_ready is 1
while rst_core_n is low", in both simulators.

2 Clock slew on the sign-off parasitics
=======================================

The end-of-life report of release 2.0 at SS (``runs/release20/SS_func.rpt``)
read a clock transition of 50.0 ps at ``clock_memory_1071/A`` against the
50 ps limit. The own clock slew check had passed at 45.1 ps there, because
its own extraction left out the via resistance, which the technology LEF
does not give. The check run on the sign-off parasitics read 50.05 ps at
that pin and 49.8 ps at ``clock_memory_1037/A``, and failed. With the via
resistance of the platform's RC settings, the own extraction reads the same
50.0 ps, so the own checks now see what sign-off sees.

Both pins hang on ``clknet_7_8_0_clk_core``, whose BUFx12f also drives four
leaf drivers within 13 um and one 24 um away. The flow sizes the tree on
the placement estimate before the memory chains are hung on it, and the two
chain heads were placed 24 um from the driver. The global-route estimate
read 55.1 ps at the far pin, and 4 to 5 ps above the extraction at each of
the next worst pins. A step after global routing now sizes the driver of
every clock net whose loads read over 50 ps on that estimate one size up,
and legalizes and routes again what it moved. On this layout it took the
BUFx12f to a BUFx16f and then to a BUFx24. Placement and the tree stage are
unchanged, so the rest of the layout moved only where routing did.

===================================  ===========  ===========
Figure                               2.0          2.1 (21-1)
===================================  ===========  ===========
``clock_memory_1071/A``, SS          50.0 ps      below 44.5
Worst tree pin but the roots, SS     50.0 ps      44.5 ps
Root buffer inputs, SS               48.7 ps      48.7 ps
Flow setup at SS                     +20.6 ps     +21.4 ps
Flow hold at FF                      +6.9 ps      +7.0 ps
Flow cell area                       11,900 um2   11,900.5 um2
===================================  ===========  ===========

The figures of 2.0 are those of the own check on the sign-off parasitics
and of layout 20-13, and those of 2.1 come from layout 21-1 with the own
check and its new extraction.

3 Scan enable
=============

``make check-scan-enable`` lists the arrival and slew of ``scan_en`` at
every SE pin of the 11,394 scan flops and 228 clock gates, on the sign-off
parasitics at SS with the end-of-life derate and at FF. On release 2.0 the
latest pin settles 1,419.7 ps after the port at SS and 693.2 ps at FF, with
slews below 54 ps, and the integration notes ask the test program to allow
2 ns (``runs/release20/scan_enable_SS.rpt``).

4 Sign-off runs
===============

The sign-off runs of release 2.1 are listed below.

======  ==================================================================  ==============================
Run     Call                                                                Result
======  ==================================================================  ==============================
21a     ``make signoff SIGNOFF_FLAGS=--record`` in the development          SIGNOFF PASS, 30 passed; own
        checkout at commit a7b0231, on the layout of 21-1                   checks and MTBF passed; 62 min
21b     ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of     SIGNOFF PASS, 31 passed, record
        commit 9dbe0c2, from an empty build folder                          20 of 20; own checks, formal
                                                                            proof and MTBF passed; same
                                                                            DEF (008e71ef...); 71 min
======  ==================================================================  ==============================

A first record call stopped in the sign-off design check, which takes
twelve bench runs at most, when ``reset_test_mode`` had been added as a
thirteenth. The test-mode resets were then moved to the end of
``reset_both`` and the call was made again as run 21a.

The record of run 21a moved five figures against run 20c, listed below.

=====================  ===========  ===========
Figure                 Run 20c      Run 21a
=====================  ===========  ===========
Setup slack, SS        +20.8 ps     +18.6 ps
Hold slack, FF         +6.8 ps      +6.9 ps
Cell area              11,913.5     11,913.6
Power, TT              89.26 mW     89.27 mW
Wire length            646,020 um   645,941 um
=====================  ===========  ===========

The setup path is now ``load_valid`` to ``u_loader.beat_data_q[30]``, a port
path (``runs/release21/SS_func.rpt``). The sign-off clock skew is 42.5 ps
(40.7 ps), and the own skew over all sinks reads 46.8 ps late on
``clk_core`` on the extraction with via resistance, over the goal of 45 ps
(the release 2.0 layout on the same extraction reads 45.9 ps late and
37.7 ps early, so the goal was missed there too).

5 Not done
==========

The loader fault of design review V5 has no test. The probe ran seeds 1 to
20 and zero-delay faults only. Only the late side of a ``scan_en`` change
is measured. The clock tree was not tuned again for the skew goal of 45 ps,
which the extraction with via resistance now shows missed by 1.8 ps.
