.. ==========================================================================
.. runs/release20/README.rst
.. Release 2.0 reports
.. ==========================================================================

===================
Release 2.0 reports
===================

The files beside this file were written by the own checks of the release
call, run 20c (commit ce7ea96), on release 2.0 (DEF SHA-256 26294bfb...),
and by the spare report and the formal proof. They are copied here
unchanged.

============================  ======================================================
File                          Made by
============================  ======================================================
``clock_skew.rpt``            ``make check-clock-skew``
``clock_layers.rpt``          ``make check-clock-layers``
``spare_reach.rpt``           ``make check-spare-reach``
``eco_spares.rpt``            ``make eco-spares``: free spares by region and kind
``ir_bumps.rpt``, ``ir_*.png``  ``make check-ir-bumps``
``formal_results.txt``        ``make check-formal-survivor`` at commit af41aab
============================  ======================================================
