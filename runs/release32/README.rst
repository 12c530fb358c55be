.. ==========================================================================
.. runs/release32/README.rst
.. Release 3.2 reports
.. ==========================================================================

===================
Release 3.2 reports
===================

The files beside this file describe release 3.2 (DEF SHA-256 11abb932...),
one layout for the 1.4 GHz part and the 1.5 GHz grade. The own check
reports were written by run 32f, the release call, which ran ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder of commit 295bbd0. The
end-of-life timing reports were made by ``make reports-grades`` in the
same build after the call, at 714 ps in ``1g4/`` and at 666 ps in ``1g5/``,
with the parasitics that the call's sign-off extracted. Each timing
report's head gives the SHA-256 of the DEF, SPEF and SDC that it read, and
its title the period of ``clk_core``. The free spare report was made by
``make eco-spares`` on the same DEF in the development build (run 32d). The
power tables were made from each configuration's instance power of run
32f. All files are copied here unchanged.

==========================================  ==========================================================
File                                        Made by
==========================================  ==========================================================
``1g4/SS_func.rpt``, ``1g4/SS_shift.rpt``   ``make reports-grades`` at 714 ps: end-of-life timing by
                                            path group with the worst paths
``1g4/TT_func.rpt``, ``1g4/FF_func.rpt``,   the same
``1g4/FF_shift.rpt``
``1g5/*.rpt``                               the same at 666 ps
``clock_slew_func_SS.rpt``                  ``make check-clock-slew``, the worst pins in ``func`` at SS
``clock_skew.rpt``                          ``make check-clock-skew``
``clock_layers.rpt``                        ``make check-clock-layers``
``spare_reach.rpt``                         ``make check-spare-reach`` on the routed layout
``spare_reach_placed.rpt``                  ``make check-spare-reach-placed`` on the placed layout
                                            after the clock tree stage
``eco_spares.rpt``                          ``make eco-spares``, free spares by region
``scan_enable_SS.rpt``,                     ``make check-scan-enable``
``scan_enable_FF.rpt``
``reset_sweep.rpt``                         ``make check-reset-sweep``, 200 seeds
``mtbf_1g5.rpt``, ``mtbf_1g4.rpt``          ``make mtbf-grades`` at 666 and 714 ps
``ir_bumps.rpt``, ``ir_bumps_1g5.rpt``,     ``make check-ir-bumps`` and ``check-ir-bumps-1g5``
``ir_VDD.png``, ``ir_VSS.png``
``power_units.rst``,                        ``flow/power_units.py`` on each configuration's
``power_units_1g5.rst``                     instance power and the routed netlist
==========================================  ==========================================================
