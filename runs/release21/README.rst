.. ==========================================================================
.. runs/release21/README.rst
.. Release 2.1 reports
.. ==========================================================================

===================
Release 2.1 reports
===================

The files beside this file describe release 2.1 (DEF SHA-256 008e71ef...).
The own check reports were written by run 21a, the record run, which ran
``make signoff SIGNOFF_FLAGS=--record`` on that layout, and the end-of-life
timing reports and the power table were made from run 21a's sign-off
parasitics and instance power. The release call, run 21b, rebuilt the same
DEF. Each timing report's head gives the SHA-256 of the DEF, SPEF and SDC
that it read. All files are copied here unchanged.

====================================  ==========================================================
File                                  Made by
====================================  ==========================================================
``SS_func.rpt``, ``SS_shift.rpt``     ``make reports``: end-of-life timing by path group with
                                      the worst paths
``TT_func.rpt``                       ``make reports``, as above
``FF_func.rpt``, ``FF_shift.rpt``     ``make reports``, as above
``clock_slew_func_SS.rpt``            ``make check-clock-slew``, the worst pins in ``func`` at SS
``clock_skew.rpt``                    ``make check-clock-skew``
``clock_layers.rpt``                  ``make check-clock-layers``
``spare_reach.rpt``                   ``make check-spare-reach``
``scan_enable_SS.rpt``,               ``make check-scan-enable``
``scan_enable_FF.rpt``
``reset_sweep.rpt``                   ``make check-reset-sweep``, 200 seeds
``ir_bumps.rpt``, ``ir_*.png``        ``make check-ir-bumps``
``power_units.rst``                   ``make tables`` on run 21a's instance power and the
                                      routed netlist
====================================  ==========================================================
