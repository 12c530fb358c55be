.. ==========================================================================
.. run4_sizing.rst
.. Sizing by full layouts of 2, 3 and 4 taps
.. ==========================================================================

====================================
Run 4: sizing by full layouts of taps
====================================

1 Cause and fix
===============

The first sizing compared 4 and 3 taps at placement only, and the first
sign-off layout ended at 101,444 final cells against the planned 85,000. The
netlists of 2, 3 and 4 taps were each taken from synthesis to the routed
design with the same flow, settings and die (243.81 by 162.54 um), each in
a build folder of its own. The counts are standard cells without taps,
fillers and ties, as the flow's stage reports count them.

==========  ===========  ======  =======  =========  =========
FIR_TAPS    Synthesized  Placed  Final    Setup SS   Hold FF
==========  ===========  ======  =======  =========  =========
2           66,487       77,941  96,501   +17.9 ps   +12.4 ps
3           70,752       90,692  101,424  +6.5 ps    +12.3 ps
4           77,023       96,826  102,205  +11.2 ps   +11.0 ps
==========  ===========  ======  =======  =========  =========

Slack is the flow's own figure at the final stage. The placed counts differ
in kind: for 2 taps the setup repair of placement was taken back, since
fully timed it ended worse than it began (WNS -462 ps, area +12.9%), so that
repair ran after the clock tree instead. The final counts are comparable.
Two taps come nearest to 85,000, and ``FIR_TAPS`` was set to 2.

The final cells were then sorted by kind (``flow/cell_kinds.py``). The
clock tree stage of the 3-tap layout added 7,640 cells, most of them hold
buffers (4,017 in the final design) and setup repair after the clock was
propagated. Of the hold buffer chains, 1,927 ended on a scan input. The
chains had been stitched by location before the tree, so four of every ten
links joined flops on different leaf buffers. The fix is a reorder of each
chain by leaf once the tree is built, which keeps each chain's flops and
clocks.

2 Figures
=========

The 2-tap netlist was laid out with and without the reorder. The first row
is on the old die, the second on the die derived for the 2-tap netlist
(239.76 by 159.84 um) with the chains reordered.

=========================  =======  ======  ===========  ========  ========
Layout                     Hold     Final   Links on     Setup SS  Hold FF
                           buffers  cells   one leaf
=========================  =======  ======  ===========  ========  ========
2 taps, stitched by place  3,790    96,501  6,139 of     +17.9 ps  +12.4 ps
                                            11,394
2 taps, reordered by leaf  1,837    93,591  10,429 of    +14.1 ps  +12.1 ps
                                            11,394
=========================  =======  ======  ===========  ========  ========

3 What failed or went unchecked
===============================

The first version of the reorder moved the buffer that fed the scan output
even where that buffer also fed functional loads, which joined the
descriptor write data of all four channels to the wrong register. The
sign-off equivalence check of the probe run on that layout (run 5) found it
as 4 registers and 8 memory inputs that differ from the synthesized
netlist. The reorder now moves only the part of the path that serves the
scan output alone, and checks that every functional input pin keeps its
driver. That check was seen to fail on the earlier version (10 pins
changed).

The 4-tap layout was not signed off. Hold and setup of the sizing layouts
are the flow's estimates.
