.. ==========================================================================
.. run11_recovery.rst
.. Power and area recovery layouts of release 1.2
.. ==========================================================================

================================================
Run 11: power and area recovery layouts of 1.2
================================================

1 Cause and fix
===============

The baseline tables of release 1.1 (``runs/baseline/``) put half of its
185.4 mW on the macro clock pins: the kit's views charge 1.345 pJ for every
edge of every memory clock, enabled or not, and all 24 memories ran at the
full clock. A third of the 94,376 cells were the repairs' work, and 6,390
flops were written under an enable through hold multiplexers. The layouts
below were built one change at a time, each from ``make layout-final`` in a
build folder of its own, with 7 or 8 threads. Each was judged by the flow's
own stage summaries. The changes are those of the specification's sections
8.2 and 10.1.

The first layout with memory gates missed setup by 19.5 ps, on the read from
a bank into the crossbar's read data register. The bank's clock reached its
pin at 449.7 ps against 302.5 ps at the register, through two chain buffers,
the gate and a buffer at the pin:

::

    clkbuf_8_9__f_clk_core/Y              329.90
    clock_memory_41/Y                     356.66
    clock_memory_42/Y                     377.40
    u_bank_ram.u_clock_gate.u_cell/GCLK   405.76
    clock_memory_pin_19/Y                 439.36
    u_bank_ram.u_macro/clk                441.66

The gate now drives the pin itself as ICGx8DC, with at least one chain
buffer ahead of it, since a gate's 5.7 fF clock pin straight on a tree net
took that net's slew to 62.7 ps (design review, G1).

The tree stage started at -100.7 ps in every layout with gates. The scan
chains are reordered by leaf at the tree, and a link that leaves a leaf can
be long: its scan input loaded a functional output with up to 606.8 ps of
slew (``g_channel[3].u_channel.u_window.fifo_q[53]``). Setup repair then
sized 17,526 cells and inserted 11,586 buffers. Slew repair now runs first,
and the stage starts at -45.6 ps and inserts 6,271 buffers.

Scan enable had 1,032 repair buffers below it in release 1.1, because its
own tree put 20 buffers spread over the die on one net and 24 leaf buffers
on each of the nets below. The upper levels now drive 8 BUFx12f each, and
placement fell from 74,813 to 72,257 cells.

Sign-off of layout 11e read setup 2.4 ps worse than the flow's routed
estimate (+9.1 against +11.5 ps), on the path from ``load_valid`` into the
loader's beat register, which also carries two hold buffers. The flow
therefore repairs setup to 15 ps at every stage (11g).

2 Layouts
=========

The table below gives each layout's final stage summary. Slack is the
flow's routed estimate at SS with the end-of-life derate.

=====  ===============================================  ======  ==========  ========  =====
Run    Change                                           Cells   Area (um2)  WNS (ps)  SLVT
=====  ===============================================  ======  ==========  ========  =====
1.1    release 1.1 (sign-off figures of run 10)         94,376  12,695      +14.9     16.6%
11a    memory and segment queue gates, synchronizers,   86,322  12,011      -19.5     19.1%
       scan enable tree
11b    memory gate as ICGx8DC, no buffer at the pin     84,371  11,881      +4.5      29.2%
11c    tree stage repair limited to few cells           82,414  11,864      +12.2     --
11d    slew repair ahead of the tree's setup repair     81,136  11,771      +6.2      18.1%
       (tree stage)
11e    FIR tap set and FIFO place gates                 76,706  11,706      +11.5     18.3%
11f    a buffer ahead of every memory gate, leaves      81,018  11,738      +6.0      18.2%
       shared last
11g    setup repaired to 15 ps                          80,551  11,779      +22.2     19.4%
=====  ===============================================  ======  ==========  ========  =====

Run 11c left -95.2 ps at the tree stage, and global routing closed it, so
it was not kept. Run 11d's row is its tree stage. Layout 11g is the layout
of release 1.2.

3 What was tried and dropped
============================

Three further attempts on cell area were judged at placement or at the end
of the flow and dropped, with these results.

=========================================  ====================================================
Attempt                                    Result
=========================================  ====================================================
Synthesis with the floorplan's die,        Placement 74,268 cells and 11,330 um2, against 72,257
macros and pins (rough placement in        and 11,124 um2 without: its stronger drivers did not
synthesis)                                 save repair buffers
Placement density 0.80 in place of 0.72    Placement 74,835 cells and 11,384 um2
No setup repair at placement, all of it    Final 11,464 um2 at +4.3 ps; with the 15 ps margin
at the tree and later                      11,549 um2 at +16.4 ps, but SLVT in 30.9% of the
                                           cells, over the 28% limit
=========================================  ====================================================

4 What failed or went unchecked
===============================

Only the flow's estimates were read for these layouts, and sign-off
checked layout 11e in part (slack, clocks, electrical and power) and layout
11g in full before the release run. The cell area of 11,779 um2 stays above
the goal of 11,400 um2 (specification, section 10.1).
