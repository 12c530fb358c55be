.. ==========================================================================
.. runs/release20/README.rst
.. Release 2.0 reports
.. ==========================================================================

===================
Release 2.0 reports
===================

The files beside this file were written by the own checks of the release
call, run 20c (commit ce7ea96), on release 2.0 (DEF SHA-256 26294bfb...),
and by the spare report and the formal proof. The end-of-life timing
reports were made after the release by ``make reports`` on the release
DEF and the parasitics that the sign-off command extracted in run 20c.
Each report's head gives the SHA-256 of the DEF, SPEF and SDC that it read.
All files are copied here unchanged.

====================================  ==========================================================
File                                  Made by
====================================  ==========================================================
``clock_skew.rpt``                    ``make check-clock-skew``
``clock_layers.rpt``                  ``make check-clock-layers``
``spare_reach.rpt``                   ``make check-spare-reach``
``eco_spares.rpt``                    ``make eco-spares``: free spares by region and kind
``ir_bumps.rpt``, ``ir_*.png``        ``make check-ir-bumps``
``formal_results.txt``                ``make check-formal-survivor`` at commit af41aab
``SS_func.rpt``, ``SS_shift.rpt``     ``make reports``: end-of-life timing by path group with
                                      the worst paths, on the release DEF and the sign-off
                                      parasitics of run 20c
``TT_func.rpt``                       ``make reports``, as above
``FF_func.rpt``, ``FF_shift.rpt``     ``make reports``, as above
``scan_enable_SS.rpt``,               ``make check-scan-enable`` on the release DEF and the
``scan_enable_FF.rpt``                sign-off parasitics of run 20c
``power_units.rst``                   ``make tables`` on run 20c's instance power and the
                                      routed netlist
====================================  ==========================================================
