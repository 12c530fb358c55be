.. ==========================================================================
.. run30_release.rst
.. Release 3.0 record and release calls
.. ==========================================================================

==========================================
Run 30: release 3.0, record and release
==========================================

1 Record
========

Run 30a wrote the record of both configurations with ``signoff run CONFIG
--record --only bench,size,placement,routing,power,timing``, one call for
``signoff/lysekil_awc.toml`` and one for ``signoff/lysekil_awc_1g5.toml``,
on the layout of run 22j (DEF ae7930cd...) at commit 1f8dedf. Each call
passed the 13 checks it ran and wrote 18 figures to ``runs/signoff.csv``
(``runs/run22_grade.rst``, section 3). The release layout differs from it
by the clock slew step and the routed slew margin of runs 22n and 22o, and
the release call compares its figures with this record.

2 First release call
====================

A release call on the layout of run 22j, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit 4adf808 from an
empty build folder, gave SIGNOFF PASS with the release bars under both
configurations, 31 checks passed each, in 51 min 34 s. Its own checks
stopped at the clock slew check, which read 52.4 ps at SS against 50 ps,
so the later own checks and the MTBF did not run, and its drop checks
stopped in the feed point step, which still looked for the power table in
``signoff/lysekil_awc.toml``. The fixes are in runs 22k to 22o and in
``tests/ir.mk``; ``make signoff`` now runs every own check past a failure.

3 Release call
==============

Run 30b, ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
commit 2e33d56 from an empty build folder, took 76 min 28 s and ended with
status 2. It rebuilt the layout of run 22o (DEF 7a508a8a...), equal to the
development build, and gave SIGNOFF PASS with the release bars under both
configurations (``runs/excerpts/run30b_signoff.txt``). The lines below are
from its logs.

::

    SIGNOFF PASS lysekil_awc: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lysekil_awc_1g5: 31 passed; not applicable: antenna, levels, faults
    spare reach: FAIL, 46 registers beyond 12 um of a spare buffer
    mtbf: PASS design MTBF at least 6.02e+06 years
    mtbf: PASS design MTBF at least 2.1e+08 years
    IR drop: pass, every rail within 3 % of 0.7 V

Every own check passed and failed on its bad inputs but the spare reach
check, whose failure is listed open in the README and the design review
(section 8); its bad input did not run after the failure. The figures of
both configurations are listed below.

===========================================  =================  =================
Figure                                       3.0 at 1.4 GHz     3.0 at 1.5 GHz
===========================================  =================  =================
Setup slack, ``func``, SS, end-of-life       +78.0 ps           +30.0 ps
Hold slack, worst corner and mode            +6.8 ps            +6.8 ps
Power at the workload, TT                    90.03 mW           95.80 mW
Standard cell area, spares included          11,834 um2         11,834 um2
Cells as placed                              80,499             80,499
Sign-off clock skew                          40.2 ps            40.2 ps
Static drop, worst rail                      1.19% (8.3 mV)     1.27% (8.9 mV)
Synchronizer MTBF, SS, tau x 1.11            2.1e8 years        6.0e6 years
===========================================  =================  =================

The test command (``.ci/run``) passed on a clean clone of commit 2e33d56
with an empty HOME in 22 min 2 s, run beside the release call with a
lower priority.

