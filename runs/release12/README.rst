.. ==========================================================================
.. runs/release12/README.rst
.. Release 1.2 tables and reports
.. ==========================================================================

======================
Release 1.2 tables
======================

The files beside this file describe the layout of release 1.2 (DEF SHA-256
418478f6...). The four tables were made as those of ``runs/baseline/``, so
the two folders compare line by line.

==========================  ================================================================
File                        Made by
==========================  ================================================================
``power_units.rst``         ``make tables`` on run 12's instance power and the routed netlist
``cell_kinds.rst``          ``make tables`` on the routed DEF and netlist
``repair_causes.rst``       ``make tables`` on the routed DEF and netlist and the synthesized
                            netlist
``enable_groups.rst``       ``make enable-groups`` on the RTL of release 1.2 and the workload
``*_func.rpt``,             ``make reports``: end-of-life timing by path group, with run 12's
``*_shift.rpt``             parasitics
``clock_layers.rpt``        ``make check-clock-layers``
``clock_skew.rpt``          ``make check-clock-skew``
``ir_bumps.rpt``,           ``make check-ir-bumps`` with run 12's instance power
``ir_VDD.png``,
``ir_VSS.png``
==========================  ================================================================
