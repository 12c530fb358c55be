.. ==========================================================================
.. runs/release13/README.rst
.. Release 1.3 reports
.. ==========================================================================

===================
Release 1.3 reports
===================

The files beside this file were written by the own checks of the release
call, run 13c (commit 2cf3701), on the base (DEF SHA-256 aad57aaa...) and
on release 1.3, the changed layout (DEF SHA-256 7622e2b1...). They are
copied here unchanged.

============================  ======================================================
File                          Made by
============================  ======================================================
``clock_skew_base.rpt``       ``make check-clock-skew`` on the base
``clock_skew.rpt``            ``make check-clock-skew`` on release 1.3
``clock_layers.rpt``          ``make check-clock-layers`` on release 1.3
``spare_reach.rpt``           ``make check-spare-reach`` on release 1.3
``eco_spares.rpt``            ``eco/mute.tcl``: spares used by the mute, and left
                              in each region
``ir_bumps.rpt``, ``ir_*.png``  ``make check-ir-bumps`` on release 1.3
============================  ======================================================
