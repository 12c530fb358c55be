.. ==========================================================================
.. run9_eco.rst
.. Synchronizer ECO on the released layout
.. ==========================================================================

=============================================
Run 9: synchronizer ECO on the released layout
=============================================

1 Cause and fix
===============

``make mtbf`` on the layout of release 1.0 gave a design MTBF of 9.8e4
years with tau x 1.11, below the bar of 1e6 years. Every reset synchronizer
had cells between its stages, because the kit's flops have only QN and each
second stage took the true value of the first through an inverter. The
asynchronous release pair of ``load_ready`` had an inverter and a buffer
between its stages (89.9 ps), and its stages hung on leaf buffers 73 um
apart with 30 ps of negative skew.

The RTL patch in ``eco/`` makes every second stage hold the complement of
the first and take its QN pin to pin. In the asynchronous pair the second
stage is set by the pin, and its bypass becomes an AND-OR-invert cell that
takes the second stage's QN and the reset pin directly, so the output path
to ``load_ready`` gains no inverter. ``make eco`` checks that the rebuilt
released DEF has its SHA-256 (a8f24d53...), applies the patch to a copy of
the RTL, synthesizes it, and runs ``eco/synchronizers.tcl`` on the routed
database. The script finds the five reset synchronizers by name, rewires
them, removes the cells between and after the stages, swaps the bypass of
the asynchronous pair in place, and moves the first stage of each pair that
was apart next to its second stage, onto the second stage's leaf buffer.
It places every cell into a run of fillers, fills the holes, and routes only
the touched nets. The first stage moves, not the second, because its inputs
come from the reset pin and the scan chain, while the second stage's output
is timed into the next cycle. A first try that moved the second stages put
an inverter and 73 um of wire on the ``load_ready`` output path, which the
flow's own report gave 4.5 ps of slack.

The first full sign-off of the ECO failed only electrical: the moved first
stage of ``u_core_rst`` took its scan input over 66 um from the QN of
``u_cdc.reply_snapshot_q[32]`` (173.7 ps of slew at SS against 90 ps). With
a BUFx4 beside that flop, the second run failed on the data input of the
same flop (90.5 ps), 84 um from its ``rst_core_n`` buffer. The ECO now
buffers every data or scan input of a moved first stage whose driver lies
more than 20 um away, which gives those two buffers.

The first try of the release run from an empty build stopped in the ECO:
the script read the released layout's ``6_final.sdc``, which a clean build
of the flow does not write, and the development build's copy was stale from
an earlier layout. The ECO now reads ``6_1_fill.sdc``, the constraints that
the flow's final stage reads. The router is timing driven, so the 27 nets
took a slightly different route; the counted changes are the same. A last
run with ``--record --only`` on the checks that read the layout recorded
this final layout. The bench, coverage, mutant, gate simulation, rtl and
DRC checks of the second full run stand for it in the record, since the
RTL is the same and the layouts differ in two buffers and the routes of
the touched nets; the release run (run 10) ran them all on the final
layout.

2 Changes
=========

The changes, as the frozen check counts them against the released layout,
are listed below.

===================  =====  ==================================================
Figure               Value  Cells
===================  =====  ==================================================
``cells_added``      3      two input buffers, the renamed second asynchronous
                            stage
``cells_removed``    17     8 between the stages, 3 inverters after them, the
                            pin inverter of the asynchronous bypass, 2 ties, 2
                            hold buffers of scan links, the old name of the
                            second asynchronous stage
``cells_resized``    1      ``u_core_rst_async.u_bypass``, AO22x2 to AOI22x1
``cells_moved``      3      the first stages of ``u_core_rst``,
                            ``u_core_rst_async`` and ``u_fabric_rst_in_core``
``nets_rerouted``    47     27 touched nets, and neighbours that the router
                            moved
===================  =====  ==================================================

A metal-only change was not enough. The asynchronous pair would have kept
its 73 um link and the 30 ps of skew between its leaves, and the flow's
report of the first try shows what that wire costs on the output path. The
ECO script and its re-runs all gave the final DEF with SHA-256
fcfa6808....

3 Synchronizers
===============

The resolution time and MTBF of every synchronizer before and after the
ECO, from ``make mtbf`` at SS with the end-of-life derate, are listed below.

===============================  ==========  ==========  ================  ================
Synchronizer                     t_r before  t_r after   MTBF before       MTBF after
                                 (ps)        (ps)        (years, tau       (years, tau
                                                         x 1.11)           x 1.11)
===============================  ==========  ==========  ================  ================
``u_cdc.u_req_sync``             552.0       552.5       5.3e6             5.5e6
``u_cdc.u_ack_sync``             2678.0      2678.0      2.1e81            2.1e81
``u_cdc.u_exchange_sync``        573.0       573.0       3.3e12            3.3e12
``u_core_rst.g_sync``            430.8       607.2       3.5e7             5.3e13
``u_core_rst_async.g_async``     486.2       620.0       1.0e5             3.7e8
``u_core_rst_in_fabric.g_sync``  2684.4      2700.1      4.1e86            1.5e87
``u_fabric_rst.g_sync``          2685.0      2700.7      4.3e86            1.5e87
``u_fabric_rst_in_core.g_sync``  578.5       607.3       5.2e12            5.3e13
Design                                                   9.8e4             5.4e6
===============================  ==========  ==========  ================  ================

4 Timing
========

The worst slack of each path group before the ECO (``runs/release10/``, run
8) and after it (``runs/eco/``, ``make reports`` on the final ECO'd layout
with the sign-off parasitics of run 9) is listed below, in ps. Setup at SS
carries the end-of-life derate.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Group      Setup SS    Setup SS    Hold FF     Hold FF     Hold FF     Hold FF
           func, 1.0   func, 1.1   func, 1.0   func, 1.1   shift, 1.0  shift, 1.1
=========  ==========  ==========  ==========  ==========  ==========  ==========
crossings  +180.8      +180.8      +27.3       +27.2       +19.0       +19.1
ports      +21.9       +21.3       +13.7       +13.7       +13.7       +13.7
bank_read  +40.3       +40.3       +54.3       +54.3       +54.3       +54.3
transport  +281.2      +281.2      +18.5       +18.5       +18.5       +18.5
window     +66.5       +78.2       +11.9       +11.9       +11.9       +11.9
FIR        +14.9       +14.9       +11.7       +11.7       +11.7       +11.7
gain       +15.4       +15.4       +12.3       +12.3       +12.3       +12.3
sequencer  +24.6       +24.6       +12.3       +12.3       +12.3       +12.3
loader     +126.8      +126.8      +14.2       +14.2       +14.2       +14.2
AHB        +907.4      +907.4      +16.8       +16.8       +16.8       +16.8
other      +51.1       +50.5       +12.4       +7.5        +12.4       +7.5
all        +14.9       +14.9       +11.7       +7.5        +11.7       +7.5
=========  ==========  ==========  ==========  ==========  ==========  ==========

The window group gains 11.7 ps because the core reset from
``u_core_rst.g_sync`` no longer passes an inverter after the second stage.
Hold in the group other falls to +7.5 ps on the new link from the first to
the second stage of ``u_core_rst_async.g_async``, which are now abutted on
one leaf (25 ps of clock to QN, 0.3 ps of skew). Shift setup stays at
+2,206 ps.

5 What failed or went unchecked
===============================

The first two full runs failed as section 1 says; the recording run and the
release run (run 10) judge the final layout. Hold at FF is now worst on the
new pin-to-pin link of the asynchronous pair, which no repair touched
because it meets hold. ``u_cdc.u_req_sync`` keeps the AND gate of its clear
between its stages, and sets the design MTBF now (the specification,
section 7.5). The mutant that holds a channel's clock gate enable at 1 is
caught only by the project's own gate check, because the sign-off testbench
may not reach inside the design.
