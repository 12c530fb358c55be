.. ==========================================================================
.. runs/README.rst
.. Table of layout and sign-off runs
.. ==========================================================================

==========
Run table
==========

Each row is one run of the flow or of sign-off on the full-size design. Slack
is at the slow corner in mode ``func`` unless the record says otherwise, and
a record for each run that decided something sits beside this file.

=====  ==========  =========  =========  ==========  ========  =====  ===========  ========================
Run    Stage       WNS (ps)   TNS (ns)   Hold (ps)   Overflow  DRC    Area (um2)   Record
=====  ==========  =========  =========  ==========  ========  =====  ===========  ========================
placed     place       +12.8      0          -9.2        --        --     12,972       run2_layout.rst
cts        cts         +1.9       0          +10.0       --        --     13,441       run2_layout.rst
grt        grt         +8.3       0          +10.0       225 soft  --     13,641       run2_layout.rst
run1       sign-off    +2.6       0          -150 shift  --        0      13,472       run1_first_signoff.rst
run2       sign-off    see record 0          see record  --        0      13,729       run2_layout.rst
=====  ==========  =========  =========  ==========  ========  =====  ===========  ========================
