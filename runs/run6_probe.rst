.. ==========================================================================
.. run6_probe.rst
.. Second 2-tap layout: every check but the drop passes
.. ==========================================================================

===============================================
Run 6: the 2-tap layout passes all but the drop
===============================================

1 Cause and fix
===============

Run 6 is the sign-off command on the layout of commit b6ccc50 (2 taps, die
239.76 by 159.84 um, chains reordered by leaf), with the groups logic,
timing, layout and decks. Every check passed except the static drop, which
was measured with the supply fed at all 22 M9 pin shapes of each rail.

::

    FAIL  ir           1 of 2 items passed, 1200 s
          fail drop/VDD: 3.2846 % (at most 3), 23 mV at
          g_channel[0].u_channel.u_desc_ram.u_macro (49.81, 74.4)

Fed at a 40 um bump array instead (the project's own check), the same
layout dropped 4.77% on VDD and 3.59% on VSS. The worst spot was at the
descriptor memories. These stand 8.36 um wide between the bank columns, and
their supply pins on M4 reached the mesh only through M5 straps that met
the narrow M6 straps at a 10.8 um pitch. The M7 straps stood 0.2 um from
the M8 strap of the other net, so the current ran along them. The grid now
puts every M6 and M7 strap under the M8 strap of its own net, widens M6 to
0.544 um, and doubles the M8 and M9 straps (1.7 um at a 5.4 um pitch). The
M6 straps take 12% of its tracks and the M7 straps 7%.

2 Figures
=========

The main figures of run 6 are listed below, with those of run 2 (3 taps)
for comparison.

===========================  ===========  ===========
Figure                       Run 2        Run 6
===========================  ===========  ===========
Setup slack, SS, EOL derate  +4.9 ps      +15.8 ps
Hold slack, FF               +12.2 ps     +12.4 ps
Clock skew                   40.2 ps      27.7 ps
Placed cells (sign-off)      101,444      93,272
Power, workload              188.7 mW     185.1 mW
Drop at the pin shapes       2.48%        3.28%
Router markers, DRC          0, 0         0, 0
===========================  ===========  ===========

The worst setup path at SS is a gain stage path (15.8 ps) from the FIR's
filtered register to the gain product register, 17 stages with 23% of the
data time in buffers. The function group (bench, coverage, mutants) was not
run on this layout.
