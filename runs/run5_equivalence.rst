.. ==========================================================================
.. run5_equivalence.rst
.. First 2-tap layout: the scan reorder broke a functional net
.. ==========================================================================

==============================================
Run 5: equivalence fails after the scan reorder
==============================================

1 Cause and fix
===============

Run 5 is the sign-off command on the first layout of the 2-tap netlist on
its own die, with the scan chains reordered by leaf after the clock tree
(commit a5f24e1 and the working tree of the reorder). It was started with
the groups logic, timing, layout and decks, and stopped once it had failed.
The equivalence check reported the lines below.

::

    FAIL  equiv        4 of 6 items passed, 320 s
          fail registers: 4 of 11397 registers' next states differ from the
          synthesised netlist: g_channel[2].u_channel.u_fir.sum_q[29],
          g_channel[3].u_channel.u_sequencer.play_slope_q[0],
          g_channel[3].u_channel.u_sequencer.queue_slope_q[132],
          u_ahb_slave.desc_wdata_q[12]
          fail macros: 8 of 2072 macro inputs differ from the synthesised
          netlist: g_channel[3].u_channel.u_desc_ram.u_macro/wdata_in[12], ...

The reorder moved the tail of each chain, the pin that leads to the scan
output, from the old last flop to the new one. Where a placement repair
buffer in front of the scan output also fed functional loads, the whole
buffer moved, and its functional loads went with it. The reorder now follows
the path back from the scan output only while each net serves that path
alone, and compares the driver of every functional input pin before and
after. The comparison reported 10 changed pins on the old version and none
on the new one. The lockup latch also stays on its own clock net, since
moving it had left one leaf buffer without loads.

2 Figures
=========

The workload on the final netlist failed for the same reason (lane 0
expected a7c0b8e8, got 29fbf300). Placement, structure, crossings, grid and
LVS passed before the run was stopped. The check of the project's own
equivalence proof (``make check-equiv``) passed on the fixed layout.
