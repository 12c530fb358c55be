.. ==========================================================================
.. run2_layout.rst
.. Layout to GDS with placement repair and the own clock tree
.. ==========================================================================

============================================
Run 2: placement repair, clock tree, routing
============================================

1 Cause and fix
===============

The first placement of the 3-tap netlist missed setup by 385 ps, because
only slew and capacitance repair ran before the clock tree. The worst path
ran from the loader's beat register at the south-east pins to all 16 banks
across the die. The loader gained a write register in the middle of the bank
band, and the flow gained a scripted setup, slew and setup repair after
global placement.

The first route left 15 router markers where memories abutted. Memories now
stand 1.08 um apart and the bank rows 1.2 um apart. Legalization had pushed
repair buffers out of the placement regions, and with regions in place the
tree builder gave 288 ps of skew, so unassigned cells join the region they
stand in and the regions are removed when the clock tree starts. In run 1
the scan enable carried 244 ps of slew on every scan flop, because case
analysis hid its loads from repair; the flow now leaves it free, and
sign-off holds it in each mode.

2 Figures
=========

The flow's own figures per stage are listed below, in mode ``func`` with
setup at the slow corner and hold at the worse corner.

=======  =======  ===  ==========  ======================  =====  =======  ==========  =====
Stage    WNS ps   TNS  Hold ps     Overflow                DRC    Cells    Area um2    SLVT
=======  =======  ===  ==========  ======================  =====  =======  ==========  =====
place    +12.8    0    -9.2        --                      --     90,692   12,972      19.0%
cts      +1.9     0    +10.0       --                      --     98,332   13,441      17.6%
grt      +8.3     0    +10.0       225 edges over derate   --     100,280  13,641      18.4%
final    +6.5     0    +12.3       --                      0      101,424  13,729      18.2%
=======  =======  ===  ==========  ======================  =====  =======  ==========  =====

The clock tree of ``clk_core`` has 331 ps of insertion and 34 ps of skew at
SS, and that of ``clk_fabric`` 318 ps and 12.5 ps. Port registers lie within
16 ps of the mean arrival. The largest clock slew, 48.8 ps at SS, is at the
fabric root buffer's input, set by the 10 fF port load of the constraints.
The 193 nets above the leaf buffers run on M6 and M7 with about 24 um of
pin access below.

The sign-off run on this layout (run 2) is summarized in
``runs/excerpts/run2_signoff.txt``.
