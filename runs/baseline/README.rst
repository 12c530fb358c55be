.. ==========================================================================
.. runs/baseline/README.rst
.. Release 1.1 baseline tables
.. ==========================================================================

=========================
Release 1.1 baseline
=========================

The tables beside this file measure release 1.1 before any change of
release 1.2. The layout is the ECO'd layout that commit 4026b93 builds (DEF
SHA-256 fcfa6808...), and the power is the sign-off power analysis of
run 10 on it. They were made as follows.

==========================  ================================================================
Table                       Made by
==========================  ================================================================
``power_units.rst``         ``make tables``: ``flow/power_units.py`` on run 10's instance
                            power and the ECO'd netlist
``cell_kinds.rst``          ``make tables``: ``flow/cell_kinds.py --by-unit`` on the ECO'd
                            DEF and netlist
``repair_causes.rst``       ``make tables``: ``flow/repair_causes.py`` on the ECO'd DEF and
                            netlist and the synthesized netlist
``enable_groups.rst``       ``make enable-groups``: ``flow/enable_groups.py`` on the RTL of
                            release 1.1 (``rtl/`` at commit f9a981d) and the workload run
==========================  ================================================================
