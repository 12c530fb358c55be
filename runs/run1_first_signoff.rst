.. ==========================================================================
.. run1_first_signoff.rst
.. First full sign-off run on the routed design
.. ==========================================================================

=================================
Run 1: first full sign-off
=================================

1 What was run
==============

The full-size design with ``FIR_TAPS`` = 3 was synthesized (70,752 cells)
and taken through floorplan, placement with a timing repair, the clock tree,
global and detailed routing and the GDS merge by the layout flow. The sign-off
command then ran every check on the routed DEF and GDS, with the bench's
workload run alone in the design description. The report lines are in
``runs/excerpts/run1_signoff.txt``.

2 Result
========

The verdict was SIGNOFF FAIL. Timing of mode ``func`` met setup and hold at
every corner, and placement, routing, DRC, LVS, grid, drop, power, clocks,
equivalence and the RTL comparison passed. The failing checks are listed
below with their cause.

===========  ===============================================  ==========================================================
Check        Figure                                           Cause
===========  ===============================================  ==========================================================
slack        shift hold -150 ps at SS on 56 endpoints         Functional crossing paths of the request channel timed in
                                                              shift, where they capture nothing
electrical   13,029 pins over 90 ps at SS, worst 244 ps       The scan enable tree; every worst pin is a scan flop's SE
crossings    129 crossings unlisted                           No crossing entries in the configuration yet
structure    one latch, one unread input                      The lockup latch and ``ahb_htrans[0]``, not yet listed
coverage     branches 88.4%                                   Only the workload run was in the design description
mutants      23 of 30, 10 of 20 in control logic              Only the workload run was in the design description
record       no row                                           No run recorded yet
===========  ===============================================  ==========================================================

3 Main figures
==============

The figures below are from this run's report.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, func, SS           +2.6 ps
Hold slack, func, FF            +11.6 ps
Clock skew                      37.8 ps
Clock pin slew, TT              23.6 ps
Port register skew              13.9 ps
Placed cells                    96,604
Utilization                     70.4%
Die                             243.81 x 162.54 um
Power, workload                 187.9 mW
Static drop                     2.48%, fed at the M9 pin shapes
Router violations, DRC          0, 0
==============================  ==================

4 Fixes that followed
=====================

The shift constraints no longer check hold on the request channel's
functional crossing paths, with the reason beside the exception. The scan
enable tree is to be rebuilt against the slew limit. The configuration now
lists the crossings by scheme, the lockup latch and the unread transfer-type
bit. The bench's full run list goes into the design description.

The drop figure rests on ideal supplies at every M9 pin shape, which is no
real feed; the next run gives the bump positions as sources.
