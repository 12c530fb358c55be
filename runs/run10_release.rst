.. ==========================================================================
.. run10_release.rst
.. Release 1.1 run: make signoff from a clean checkout
.. ==========================================================================

=================================================
Run 10: release 1.1 sign-off from a clean checkout
=================================================

1 Run
=====

Run 10 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
commit 4026b93, from an empty build folder, in one call. It rebuilt the
synthesis of the frozen RTL, the released layout to GDS (final DEF SHA-256
a8f24d53..., equal to release 1.0), the patched RTL and its synthesis, the
ECO (final DEF SHA-256 fcfa6808..., equal to the development build), the
sign-off parasitics and the small hand-off views, and ran the full sign-off
of ``signoff/lysekil_awc_eco.toml`` with the release bars, which gave
SIGNOFF PASS. The call took 1 h 13 min of wall time.

The own checks that followed in the same call stopped at the bad case of
the idle clock gate check. Its runs start in the checked copy's root, and
the file list was given relative to the checkout, so the bad case failed
without its message. Commit 7eca2da gives the list as an absolute path and
changes nothing else that the build reads. In the same checkout, moved to
7eca2da, ``make own-checks mtbf`` then reused the unchanged build and ran
every own check and the MTBF script on the ECO'd layout. ``make handoff``
then built every view, and the small ones equal the committed ones byte for
byte.

2 Figures
=========

The main figures of the sign-off command are listed below against the
limits.

===================================  ============  ============  ============
Figure                               Limit         Run 8 (1.0)   Run 10 (1.1)
===================================  ============  ============  ============
Setup slack, SS, end-of-life derate  >= 0          +14.9 ps      +14.9 ps
Setup slack, shift, SS               >= 0          +2,206 ps     +2,206 ps
Hold slack, worst (FF)               >= 0          +11.7 ps      +7.5 ps
Clock skew                           60 ps         31.8 ps       31.4 ps
Clock pin slew, sign-off             50 ps         25.9 ps       25.7 ps
Drop, worst rail, bump feed          3%            2.27%         2.27% (15.9 mV)
Placed cells (sign-off count)        about 85,000  94,390        94,376
Power, workload                      --            185.4 mW      185.4 mW
Router markers, DRC                  0, 0          0, 0          0, 0
Coverage, lines and branches         90%           99.5%, 99.4%  99.5%, 99.4%
Mutants, all and control             85%, 70%      90%, 100%     90%, 100%
Rebuilt views                        equal         7 of 7        7 of 7
Record (runs/signoff.csv)            within 2%     20 of 20      20 of 20
ECO changes (goals)                  --            --            3 added, 17 removed,
                                                                 1 resized, 3 moved,
                                                                 47 nets
===================================  ============  ============  ============

The verdict of the sign-off command was the line below
(``runs/excerpts/run10_signoff.txt``).

::

    SIGNOFF PASS lysekil_awc: 31 passed; not applicable: antenna, levels,
    faults

The own checks on the ECO'd layout then passed, each failing on its bad
input as well: scan shift through the 8 chains, four-state reset of the
patched RTL, the idle clock gate in all twelve runs (its bad case caught
after 7 edges), clock slew at every tree pin (48.7 ps worst at SS), skew,
clock layers (0 um below M6 outside pin access), cell mix (SLVT 16.6%),
derates and the drop at the bump array (2.27% on VDD, 2.25% on VSS). The
clock-layer, skew and drop reports are in ``runs/eco/``. ``make mtbf`` gave
a design MTBF of 7.1e8 years with tau as simulated and 5.4e6 years with
tau x 1.11, above the bar of 1e6 years, set by ``u_cdc.u_req_sync``
(5.5e6 years); the asynchronous release pair reaches 3.7e8 years.

3 What failed or went unchecked
===============================

The own checks of the one call stopped on a fault of the gate check's bad
case, as section 1 says, and ran after the fix on the same build. Hold is
now worst on the abutted link of the asynchronous reset pair (+7.5 ps).
The memories' timing and power rest on typical-only views. Scan capture is
not timed, and no ATPG was run.
