.. ==========================================================================
.. run32_release.rst
.. Release 3.2 layout runs, record and release call
.. ==========================================================================

===============================================
Run 32: release 3.2, layout, record and release
===============================================

1 Load port across a core reset
===============================

In release 3.1 ``load_ready`` was its register ANDed with the output of a
second core reset synchronizer whose assertion was asynchronous
(``u_core_rst_async``), so it fell at the instant ``rst_core_n`` fell,
between two ``clk_core`` edges. The beat register samples that net through
one gate, and the parent's register through the output buffer, the pin and
its own wire. A fall close to the next edge could give the parent 1 and the
beat register 0, and the beat that the parent counted was never written.
Zero-delay simulation reads one net, so no test saw it.

Commit c7f7bcf takes ``load_ready`` from the ready register ANDed with the
synchronized core reset that every core register uses, and removes the
asynchronous pair, the block's only flops with an asynchronous clear or
set. ``load_ready`` now falls after the second core edge after the pin
falls, and the beats taken at the two edges before are written two edges
later. The testbench test ``reset_ready`` (commit 94e3cc4) drops the reset
at 16 points of the cycle at 714 and at 666 ps with a beat offered at every
edge, fails on any change of ``load_ready`` between edges, and plays every
taken beat back. On the RTL of release 3.1 all 80 of its runs fail (seeds
1 to 20, both periods, both simulators), each reset giving

::

    load_ready changed between clk_core edges, to 0 at 709 ps after edge 4211
    load beat refused at edge 4212 = k + 1, before the core reset reaches load_ready

and on the new RTL its 800 runs of seeds 1 to 200 pass.

2 Layout
========

The netlist changed, so the layout was built again from synthesis with the
flow of release 3.1 (run 32a). Three own checks failed on it. The SLVT
share was 31.0%, over the 28% bound, because the SLVT rule after the routed
repair ended at its first failing batch, 1,000 cells into the 3,973 it
needed. The clock slew check read two pins over 50 ps at SS::

    clock slew func  slow     15153 pins  11423 sinks  worst  50.6 ps  2 over 50 ps
        50.6  ICGx8DC_ASAP7_75t_L       g_channel[0].u_channel.u_desc_ram.u_write_gate.u_cell/GCLK
        50.1  BUFx2_ASAP7_75t_L         clock_balance144761/A

The write gate of descriptor memory 0 is placed beside its pin at the start
of the tree stage. Its target was the site of the halo's end cap, in a row
segment of 3.3 um between descriptor memory 0 and bank 4 that it shared
with the read gate, and legalization put it 23 um east, 24 um of wire from
its pin. Each memory gate now takes the first free sites outside the halo
in the pin's row or the nearest row with room and is held there, so that
legalization moves logic cells instead. On the next layout all 28 memory
gates stand within 1.5 um of their pins. A first try stopped in the tree
stage with DPL-0004 (placed in rows), because a held cell keeps the
orientation that it was given, so the gates now take their row's
orientation. The SLVT rule now reads each
cell's slack again before its batch, tries a failing batch again in halves
and keeps SLVT only on a single cell that fails, and its extraction is now
made for timing.

Run 32b also swapped a clock driver whose loads read over 46 ps on the
routed extraction to its SLVT twin. That was not enough on one gated trunk
net of a sequencer queue gate, which the router took 22 um longer than its
global route::

    [INFO FLW-0926] clknet_2_0__f__013050_ at 52.7 ps: clkbuf_2_0__f__013050_ BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, now 50.1 ps
    clock slew func  slow     15131 pins  11423 sinks  worst  53.0 ps  2 over 50 ps

The global-route estimate had put that net at 36.3 ps. Over the other 211
clock nets above 30 ps the estimate reads from 6.3 ps above to 4.3 ps below
the extraction. Run 32c sizes such a driver one step up to an SLVT buffer
on the routed layout, legalizes it and routes the nets that changed again
before the routed repair::

    [INFO FLW-0929] clknet_2_0__f__013050_ at 50.1 ps: clkbuf_2_0__f__013050_ to BUFx16f_ASAP7_75t_SL, now 35.4 ps
    [INFO FLW-0930] 1 clock drivers sized up on the routed layout, 2 nets routed again
    [INFO FLW-0905] threshold recovery: 3270 SLVT cells to LVT, SLVT 25715 to 22445 of 81620 cells (27.5%), ...

The runs compare as listed below. Figures are those of the own checks on
the routed layout and of the flow's final report, and of sign-off's timing
checks at 666 ps where named.

==========================================  ===========  ===========  ===========  ===========
Figure                                      3.1 (31d)    32a          32b          32c
==========================================  ===========  ===========  ===========  ===========
SLVT share of cells                         27.4%        31.0%        27.5%        27.5%
Clock slew at every tree pin, SS            48.7 ps      50.6 ps      53.0 ps      48.7 ps
Skew over all sinks, ``clk_core``, late     41.9 ps      38.9 ps      --           40.5 ps
Farthest register from a spare buffer       10.7 um      10.9 um      10.9 um      10.9 um
Setup at 666 ps, flow                       --           +25.5 ps     +20.6 ps     +20.6 ps
Setup at 666 ps, sign-off                   +25.9 ps     --           --           +21.1 ps
Hold, sign-off                              +6.5 ps      --           --           +7.1 ps
==========================================  ===========  ===========  ===========  ===========

Run 32c is the release layout (DEF SHA-256 11abb932...).

3 Record
========

Run 32d recorded both configurations on the layout of run 32c in the
development build, with ``signoff run CONFIG --record --only
bench,size,placement,routing,power,timing``. Against the record of release
3.1 (run 31c) it reads:

====================  ==============  ==============
Figure                3.1 (31c)       3.2 (32d)
====================  ==============  ==============
Setup, 714 / 666 ps   +73.9 / +25.9   +69.1 / +21.1
Hold                  +6.5 ps         +7.1 ps
Power, 714 / 666 ps   90.02 / 95.79   89.30 / 95.03
Cell area             11,833 um2      11,656 um2
Synthesized cells     57,607          56,914
Wire                  622,828 um      633,526 um
====================  ==============  ==============

The worst group at 666 ps is the bank read from bank 0 (+21.1 ps), and
the worst output path runs from the synchronized core reset to
``load_ready`` (+88.9 ps at 666 ps), where release 3.1's ran from the
ready register (+150.6 ps).

4 Release call
==============

The first release call, run 32e, ran ``make signoff SIGNOFF_FLAGS=--release``
in a clean checkout of commit bc8158f from an empty build folder. It
rebuilt the layout to the DEF of run 32c, and under both configurations
the rebuilt check failed on one view::

    FAIL  rebuilt      7 of 8 items passed, 1 s
            fail views/lysekil_awc_FF.lib: 12 entries differ from build/handoff/lysekil_awc_FF.lib:
            lysekil_awc/rst_core_n/timing/related_pin (clk_core against clk_fabric), ...

The FF view held the same lines as the committed one, with the two arcs of
``rst_core_n``, one against each clock, in the other order. The model
writer gives a pin's arcs in no fixed order, and the view script now sorts
them (commit 295bbd0); built with one and with two threads, each corner's
view is then the same file. Every other check of run 32e that had ended
passed under both configurations, the netlist simulations among them, as
did the own checks that had ended, and the call was stopped after 81
minutes, with the design rule check, the mutants, the goals and the
record of sign-off and the reset probes and drop checks still running, so
that the next call had the machine.

Run 32f, the release call, ran the same command in a clean checkout of
commit 295bbd0 from an empty build folder, in 132 min 22 s, and ended with
status 0. It took longer than the 89 min of release 3.1's call because the
first call and a CI run shared the machine with it for 35 and 34 minutes. It rebuilt the layout to DEF 11abb932..., and under each
configuration the sign-off gave SIGNOFF PASS with 31 checks passed, the
rebuilt views 8 of 8, the goals 15 of 15 and the record 20 of 20 among
them (``runs/excerpts/run32f_signoff.txt``)::

    SIGNOFF PASS lysekil_awc: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS lysekil_awc_1g5: 31 passed; not applicable: antenna, levels, faults

The netlist simulations passed all 12 runs on the synthesized and the
routed netlist (gatesim 24 of 24), and the bench check read the run with
``reset_ready`` at a mean core period of 710.8 ps, within its 1% of
714 ps. Every own check passed and failed on its bad inputs: the reset
sweep of 2,000 runs, the reset probe (5 cases) and the load beat probe
(8 cases), spare reach on the placed and the routed layout (10.9 um), the
clock slew (48.7 ps), skew (40.5 ps) and layer checks, cell mix (27.4%),
the scan shift and scan enable checks, the formal proof of survivor 20,
``make mtbf-grades`` (4.66e8 years at 714 ps and 9.12e6 years at 666 ps)
and both drop checks (0.98% and 1.05% on the worse rail). The test command
passed on a clean clone of commit 295bbd0 with an empty HOME in 33 min
54 s, beside the call.

The figures of release 3.2 against release 3.1, under both configurations
of the release calls, are listed below.

==========================================  ==================  ==================
Figure                                      3.1 (run 31d)       3.2 (run 32f)
==========================================  ==================  ==================
Setup slack at 714 / 666 ps                 +73.9 / +25.9 ps    +69.1 / +21.1 ps
Hold slack                                  +6.5 ps             +7.1 ps
Output setup of ``load_ready``, 666 ps      +150.6 ps           +88.9 ps
Power at 1.4 / 1.5 GHz                      90.02 / 95.79 mW    89.30 / 95.03 mW
Cell area                                   11,833 um2          11,656 um2
Cells as placed                             80,503              81,929
Sign-off skew                               38.1 ps             36.0 ps
Static drop, worse rail, 1.4 / 1.5 GHz      1.17 / 1.25%        0.98 / 1.05%
MTBF, tau x 1.11, 714 / 666 ps              2.09e8 / 5.97e6 y   4.66e8 / 9.12e6 y
==========================================  ==================  ==================

Nothing failed in run 32f, and nothing was skipped beyond what sign-off
lists as not applicable.

