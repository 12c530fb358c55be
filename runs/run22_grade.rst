.. ==========================================================================
.. run22_grade.rst
.. Layout runs of the 1.5 GHz speed grade
.. ==========================================================================

==========================================
Run 22: the 1.5 GHz grade on one layout
==========================================

1 Release 2.1 at 666 ps
=======================

Run 22a timed the release 2.1 layout (DEF 008e71ef...) under the grade's
configuration with ``signoff run signoff/lysekil_awc_1g5.toml --only
timing``, and the own timing report read the same parasitics at SS
(``runs/excerpts/run22a_grade.txt``). Setup misses by 29.4 ps on 353 ends,
from ``load_valid`` into the loader's beat register. Under the 1.4 GHz
configuration the layout passes as before. The groups are listed in the
specification, section 12.2, with the causes and fixes in section 12.3.

2 Layouts
=========

Each run below is a full layout from the netlist named, judged by the
flow's routed report at 666 ps and, where it decided something, by the
sign-off command's timing and power checks on that layout. Area is the
flow's standard cell area with the spares.

======  ===============================================  =========  ==========  =====  ===========================================
Run     Change                                           Flow WNS   Area (um2)  SLVT   Sign-off
======  ===============================================  =========  ==========  =====  ===========================================
22b     Loader beat registers without enable;            +14.3 ps   12,542      36.6%  +20.0 ps at 666 ps (load port);
        synthesis and layout at 666 ps                                                 92.8 mW at 1.4 GHz
22c     Near-miss finish of the repair left out          +25.7 ps   12,452      25.5%  --
22d     Scan enable tree by design, held after the       +7.9 ps    12,470      24.2%  --
        placement; routed hold margin 6 ps
22e     Routed hold repair without padding; hold         +21.6 ps   12,433      25.7%  --
        margin 8 ps before routing
22f     No setup or slew repair on global routes;        +13.4 ps   12,247      26.6%  +19.0 ps at 666 ps; 98.3 mW at 1.5 GHz
        routed setup margin 10 ps                                                      (over 98); 26 SE pins over 90 ps
22g     Scan enable released for the routed repair;      +31.0 ps   12,275      27.5%  --
        leaf window 24 ps; SLVT rule; hold 8 ps
22h     Write register loads only valid beats (new       +10.5 ps   11,792      25.8%  +9.3 ps at 666 ps (bank read); hold
        netlist)                                                                       +2.4 ps at FF in shift; 95.7 mW
22i     Routed setup margin 15 ps; scan inputs           +15.8 ps   11,817      27.5%  +10.3 ps at 666 ps (bank read),
        repaired with 8 ps more hold                                                   +58.3 ps at 714 ps; hold +6.8 ps;
                                                                                       90.0 and 95.8 mW
22j     Routed setup margin 20 ps                        +20.8 ps   11,817      27.5%  +21.0 ps at 666 ps, +69.0 ps at
                                                                                       714 ps; own clock slew 52.4 ps
                                                                                       at SS, over 50 ps
22k     Clock slew step at 45 ps on the estimate; a      +20.9 ps   11,818      27.5%  own clock slew 48.7 ps, own skew
        BUFx12f among the far loads of a BUFx24 driver                                 67.8 ps at SS, over 60 ps
22l     As 22k, the driver moved to the middle of its    --         --          --     routed clock report: three clock
        loads in place of the buffer                                                   gate pins at 51.6 ps
22m     As 22k, the net routed at twice the width and    +22.2 ps   11,819      27.5%  routed clock report: 77.2 ps after
        spacing in place of the buffer                                                 a detour
22n     As 22k, the far tree buffers moved to 25 um      +21.4 ps   11,817      27.5%  own clock slew 48.7 ps, own skew
        from the driver in place of the buffer                                         43.9 ps; 4 SE pins at 94 ps at SS
22o     Routed slew repair 10% under the 90 ps limit     +24.4 ps   11,821      27.5%  Run 30b (section 4)
======  ===============================================  =========  ==========  =====  ===========================================

Runs 22c to 22g used the netlist of run 22b, and runs 22h to 22o the
netlist of the final RTL. The sign-off figures of runs 22f and 22h to 22j
come from record calls on those layouts, made as in section 3, whose
records were not kept, the own checks of runs 22j, 22k and 22n, and the
sign-off timing check of run 22n. A release
call on the layout of run 22j, at commit 4adf808 from an empty build
folder, gave SIGNOFF PASS with the release bars under both configurations
(31 checks passed each) in 51 min 34 s, and stopped in its own checks when
the clock slew check failed at 52.4 ps, so the later own checks, the MTBF
and the drop checks did not run.

Tried and not kept:

- A power recovery step after the global-route repair (``repair_timing
  -recover_power``), and the routed repair's own recovery: the repair took
  each back, once because it cost slack below its margin and once with no
  change at all.
- Setup margins of 8 and 11 ps at every stage: 12,423 and 12,450 um2, no
  better than 15 ps.
- Synthesis at 714 ps and at 690 ps for a layout at 666 ps: +2.8 ps with
  12,485 um2, and +11.3 ps with 12,193 um2 but 30.9% SLVT.
- A leaf window of 22 ps with repair on the global routes: the spread fell
  to 35 ps but the routed setup slack to +1.9 ps.

3 Record
========

The record calls, run 30a, ran ``signoff run CONFIG --record --only
bench,size,placement,routing,power,timing`` for each configuration on the
layout of run 22j (DEF ae7930cd...), at commit 1f8dedf. The figures that
moved against release 2.1 are listed below.

=====================  ==============  =================  =================
Figure                 2.1 (run 21a)   3.0 at 1.4 GHz     3.0 at 1.5 GHz
=====================  ==============  =================  =================
Setup slack, SS        +18.6 ps        +69.0 ps           +21.0 ps
Hold slack             +6.9 ps         +6.8 ps            +6.8 ps
Cell area              11,914 um2      11,830 um2         11,830 um2
Power, TT              89.27 mW        90.01 mW           95.78 mW
Synthesized cells      56,119          57,607             57,607
Wire length            645,941 um      623,766 um         623,766 um
=====================  ==============  =================  =================
