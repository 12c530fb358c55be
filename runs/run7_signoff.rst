.. ==========================================================================
.. run7_signoff.rst
.. First full sign-off pass, with the bump feed
.. ==========================================================================

==========================================
Run 7: first full sign-off pass, recorded
==========================================

1 Cause and fix
===============

Run 7 is the whole sign-off command, with ``--record``, on the layout of
commit 757a0b4: 2 taps on the die derived for them, the scan chains
reordered by leaf after the tree, and the grid for the bump feed (run 6
record). The configuration feeds each rail at the M9 points under the
assumed bumps, and the list of open items is empty. The verdict was the
line below, and the run wrote ``runs/signoff.csv``.

::

    SIGNOFF PASS lysekil_awc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The synchronizer MTBF, characterized on this layout, was 47 minutes for
the design (``u_cdc.u_req_sync`` with its RVT SDFHx1 first stage), far below
any useful figure, although no sign-off check judges it. The stages were
moved to fast flops afterwards (commit 4e2106d), so the layout of run 7 is
not the released one.

2 Figures
=========

The main figures are listed below, against the limits.

===================================  ============  ============
Figure                               Limit         Run 7
===================================  ============  ============
Setup slack, SS, end-of-life derate  >= 0          +15.4 ps
Setup slack, shift, SS               >= 0          +2,263 ps
Hold slack, worst (FF)               >= 0          +11.8 ps
Clock skew                           60 ps         32.6 ps
Clock pin slew, sign-off             50 ps         26.3 ps
Drop, worst rail, bump feed          3%            2.29% (16.0 mV)
Placed cells (sign-off count)        about 85,000  94,978
Power, workload                      --            185.6 mW
Router markers, DRC                  0, 0          0, 0
Coverage, lines and branches         90%           99.5%, 99.4%
Mutants, all and control             85%, 70%      90%, 100%
===================================  ============  ============

3 What failed or went unchecked
===============================

Nothing failed. The rebuilt views were not yet listed, so that check had
nothing to judge. The three surviving mutants are those of the
specification's test section.
