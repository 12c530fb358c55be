.. ==========================================================================
.. run8_release.rst
.. Release run: make signoff from a clean checkout
.. ==========================================================================

=================================================
Run 8: release sign-off from a clean checkout
=================================================

1 Cause and fix
===============

Run 8 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of
commit 2634d64. The first call, from an empty build folder at commit
b028568, rebuilt synthesis, the layout to GDS, the sign-off parasitics and
the small hand-off views, and then stopped: the sign-off command refused
``--release`` together with ``--record`` (the record is written in a run of
its own), and the own scan shift check failed on its bad case, whose
expected message still held the 3-tap chain length. Both were fixed in
commit 2634d64, and ``make signoff`` was run again in the same checkout.
Its build inputs had not changed, so synthesis and the layout were not
redone; the final DEF of that checkout is byte for byte the one of the
development build (SHA-256 a8f24d53...). The second call ran the sign-off
parasitics, the small hand-off views, the full sign-off with the release
bars and the project's own checks.

The layout differs from that of run 7 in the synchronizer stages only,
which now use fast flops (commit 4e2106d).

2 Figures
=========

The main figures of the sign-off command are listed below against the
limits.

===================================  ============  ============
Figure                               Limit         Run 8
===================================  ============  ============
Setup slack, SS, end-of-life derate  >= 0          +14.9 ps
Setup slack, shift, SS               >= 0          +2,206 ps
Hold slack, worst (FF)               >= 0          +11.7 ps
Clock skew                           60 ps         31.8 ps
Clock pin slew, sign-off             50 ps         25.9 ps
Drop, worst rail, bump feed          3%            2.27% (15.9 mV)
Placed cells (sign-off count)        about 85,000  94,390
Power, workload                      --            185.4 mW
Router markers, DRC                  0, 0          0, 0
Coverage, lines and branches         90%           99.5%, 99.4%
Mutants, all and control             85%, 70%      90%, 100%
Rebuilt views                        equal         7 of 7
Record (runs/signoff.csv of run 7)   within 2%     20 of 20
===================================  ============  ============

The verdict of the sign-off command was the line below.

::

    SIGNOFF PASS lysekil_awc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The project's own checks then passed, each failing on its bad input as
well: scan shift through the 8 chains, four-state reset, clock slew at
every tree pin (48.7 ps worst at SS), skew, clock layers (0 um below M6
outside pin access), cell mix (SLVT 16.6%), derates and the drop at the
bump array (2.27% on VDD, 2.25% on VSS). ``make handoff`` then built the
views; the committed small views equal the rebuilt ones, and
``views/MANIFEST.txt`` lists the sums of all of them.

The worst setup path of each group at SS with the end-of-life derate, from
``runs/release10/SS_func.rpt`` (``make reports`` on the same layout and the
sign-off parasitics), is listed below with the stage that limits it and
what would be tried next. Hold at FF is worst on scan links inside the
FIR (+11.7 ps) and is met in every group (``runs/release10/FF_func.rpt``).

=========  ========  ======  ===============================  ========================================
Group      Slack ps  Stages  Limit                            Next step
=========  ========  ======  ===============================  ========================================
FIR        +14.9     20      logic depth of the 8 by 16       split the product sum across the spare
                             product and sum                  compress edge
gain       +15.4     19      logic depth, ramp multiply       move the rounding bias add to the next
                                                              edge
ports      +21.9     8       ``load_valid`` input at 691 ps,  register ``load_valid`` once at the pin
                             67% of the path in its buffer    band and widen the beat enable
                             tree
sequencer  +24.6     24      gain ramp target compare         precompute the compare a cycle early
bank read  +40.3     8       macro clock to output 253 ps     useful skew on the read data registers
                             (typical view x 1.16), 57 ps     (up to 50 ps, specification 8.1)
                             of clock skew
other      +51.1     17      bank address from the            duplicate the request registers per
                             sequencer to the macro           bank group
window     +66.5     19      logic depth                      none needed
loader     +126.8    9       depth                            none needed
crossings  +180.8    11      bounded by set_max_delay         none needed
transport  +281.2    7       one register to register hop     none needed
AHB        +907.4    33      fabric clock, 2,857 ps           none needed
=========  ========  ======  ===============================  ========================================


3 What failed or went unchecked
===============================

Nothing that the sign-off command judges failed. The synchronizer MTBF of
the released layout is 2.7e6 years with the simulated time constant and
9.8e4 years with it derated, below the project's own target of 1e6 years
(``make mtbf``, the specification, section 7.5); it is listed as an open
item. The memories' timing and power rest on typical-only views. Scan
capture is not timed, and no ATPG was run.
