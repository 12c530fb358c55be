.. ==========================================================================
.. runs/README.rst
.. Table of layout and sign-off runs
.. ==========================================================================

==========
Run table
==========

Each row is one run of the flow or of sign-off on the full-size design. Slack
is at the slow corner in mode ``func`` unless the record says otherwise, and
a record for each run that decided something sits beside this file. The
table is introduced here by its columns: stage reached, worst setup slack,
total negative slack, worst hold slack, global route overflow, DRC count and
standard cell area.

========  ========  ========  ========  ==========  ========  ===  ==========  ======================
Run       Stage     WNS (ps)  TNS (ns)  Hold (ps)   Overflow  DRC  Area (um2)  Record
========  ========  ========  ========  ==========  ========  ===  ==========  ======================
run2-pl   place     +12.8     0         -9.2        --        --   12,972      run2_layout.rst
run2-cts  cts       +1.9      0         +10.0       --        --   13,441      run2_layout.rst
run2-grt  grt       +8.3      0         +10.0       225 soft  --   13,641      run2_layout.rst
run1      sign-off  +2.6      0         -150 shift  --        0    13,472      run1_first_signoff.rst
run2      sign-off  +4.9      0         +12.2       --        0    13,730      run2_layout.rst
run3      function  --        --        --          --        --   --          run3_function.rst
run4-2t   final     +17.9     0         +12.4       --        0    12,597      run4_sizing.rst
run4-3t   final     +6.5      0         +12.3       --        0    13,729      run4_sizing.rst
run4-4t   final     +11.2     0         +11.0       --        0    14,793      run4_sizing.rst
run5      sign-off  --        --        --          --        --   12,343      run5_equivalence.rst
run6      sign-off  +15.8     0         +12.4       --        0    12,337      run6_probe.rst
run7      sign-off  +15.4     0         +11.8       --        0    12,771      run7_signoff.rst
run8-pl   place     +15.4     0         -8.3        --        --   12,242      run8_release.rst
run8-cts  cts       +7.6      0         +10.0       --        --   12,587      run8_release.rst
run8-grt  grt       +8.0      0         +10.0       313 soft  --   12,660      run8_release.rst
run8      sign-off  +14.9     0         +11.7       --        0    12,696      run8_release.rst
run9-eco  eco       +11.1     0         +7.7        --        0    12,695      run9_eco.rst
run9a     sign-off  +14.9     0         +7.5        --        0    12,695      run9_eco.rst
run9b     sign-off  +14.9     0         +7.5        --        0    12,695      run9_eco.rst
run9c     record    +14.9     0         +7.5        --        --   12,695      run9_eco.rst
run10     sign-off  +14.9     0         +7.5        --        0    12,695      run10_release.rst
run11a    final     -19.5     --        +6.8        --        --   12,011      run11_recovery.rst
run11b    final     +4.5      0         --          --        --   11,881      run11_recovery.rst
run11c    final     +12.2     0         --          --        --   11,864      run11_recovery.rst
run11e    final     +11.5     0         +6.8        --        --   11,706      run11_recovery.rst
run11e-s  sign-off  +9.1      0         +6.7        --        --   11,706      run11_recovery.rst
run11f    final     +6.0      0         +6.8        --        --   11,738      run11_recovery.rst
run11g    final     +22.2     0         +6.8        --        0    11,779      run11_recovery.rst
run12     sign-off  +21.9     0         +6.7        --        0    11,779      run12_release.rst
run13-2   final     +23.9     0         +6.9        --        0    11,904      run13_release.rst
run13-4   final     +18.0     0         +6.8        --        0    11,849      run13_release.rst
run13-5   final     +2.0      0         +8.2        --        0    12,021      run13_release.rst
run13-6   final     +4.8      0         +6.8        --        0    11,871      run13_release.rst
run13-8   final     +21.3     0         +6.8        --        0    11,847      run13_release.rst
run13-10  final     +10.1     0         +6.8        --        0    11,791      run13_release.rst
run13-12  final     +26.1     0         +6.8        --        0    11,795      run13_release.rst
run13-e   eco       +26.1     0         +6.8        --        0    11,795      run13_release.rst
run13a    sign-off  +33.0     0         +6.7        --        0    11,809      run13_release.rst
run13b    sign-off  +33.0     0         +6.7        --        0    11,809      run13_release.rst
run13c    release   +33.0     0         +6.7        --        0    11,809      run13_release.rst
run20-3   final     +21.4     0         +7.0        --        0    11,983      run20_release.rst
run20-5   final     +16.9     0         +6.9        --        0    11,918      run20_release.rst
run20-7   final     +9.1      0         +6.8        --        0    12,012      run20_release.rst
run20-8   final     +14.6     0         +7.1        --        0    11,903      run20_release.rst
run20-9   final     +13.5     0         +7.0        --        0    11,903      run20_release.rst
run20-10  final     +16.8     0         +7.0        --        0    11,901      run20_release.rst
run20-11  final     +19.7     0         +6.9        --        0    11,929      run20_release.rst
run20-12  final     +22.0     0         +6.9        --        0    11,925      run20_release.rst
run20-13  final     +20.6     0         +6.9        --        0    11,900      run20_release.rst
run20b    sign-off  +20.8     0         +6.8        --        0    11,914      run20_release.rst
run20c    release   +20.8     0         +6.8        --        0    11,914      run20_release.rst
run21-1   final     +21.4     0         +7.0        --        0    11,901      run21_release.rst
run21a    record    +18.6     0         +6.9        --        0    11,914      run21_release.rst
run21b    release   +18.6     0         +6.9        --        0    11,914      run21_release.rst
run22a    timing    -29.4     2.099     --          --        --   11,914      run22_grade.rst
run22b    final     +14.3     0         +6.9        --        0    12,542      run22_grade.rst
run22c    final     +25.7     0         +6.9        --        0    12,452      run22_grade.rst
run22d    final     +7.9      0         +7.1        --        0    12,470      run22_grade.rst
run22e    final     +21.6     0         +7.1        --        0    12,433      run22_grade.rst
run22f    final     +13.4     0         +6.9        --        0    12,247      run22_grade.rst
run22g    final     +31.0     0         +7.2        --        0    12,275      run22_grade.rst
run22h    final     +10.5     0         +6.9        --        0    11,792      run22_grade.rst
run22i    final     +15.8     0         +6.9        --        0    11,817      run22_grade.rst
run22j    final     +20.8     0         +6.9        --        0    11,817      run22_grade.rst
run22k    final     +20.9     0         +6.9        --        0    11,818      run22_grade.rst
run22n    final     +21.4     0         +6.9        --        0    11,817      run22_grade.rst
run22o    final     +24.4     0         +6.9        --        0    11,821      run22_grade.rst
run30a    record    +21.0     0         +6.8        --        --   11,830      run30_release.rst
run30b    release   +30.0     0         +6.8        --        0    11,834      run30_release.rst
run31a    sign-off  +31.2     0         +5.5        --        --   --          run31_release.rst
run31b    final     +21.7     0         +6.9        --        0    --          run31_release.rst
run31c    record    +25.9     0         +6.5        --        --   11,833      run31_release.rst
run31d    release   +25.9     0         +6.5        --        0    11,833      run31_release.rst
run32a    final     +25.5     0         +8.0        --        0    11,656      run32_release.rst
run32b    final     +20.6     0         +8.1        --        0    11,641      run32_release.rst
run32c    final     +20.6     0         +8.1        --        0    11,643      run32_release.rst
run32d    record    +21.1     0         +7.1        --        --   11,656      run32_release.rst
run32e    release   +21.1     0         +7.1        --        --   11,656      run32_release.rst
run32f    release   +21.1     0         +7.1        --        0    11,656      run32_release.rst
========  ========  ========  ========  ==========  ========  ===  ==========  ======================

Slack of the layout stages is the flow's own figure, and that of the
sign-off runs the sign-off command's. From run 22a on, slack is at the
1.5 GHz grade's 666 ps; run 22a is release 2.1's layout timed there.

Reports of each release's layout lie in a folder of their own, named by
the release, as listed below.

==================  ========================================================
Folder              Release and run
==================  ========================================================
``release10/``      Release 1.0, run 8, with the end-of-life timing reports
``eco/``            Release 1.1, the layout after the change of run 9, with its
                    end-of-life timing reports
``release12/``      Release 1.2, run 12, with the unit tables
``release13/``      Release 1.3, run 13c
``release20/``      Release 2.0, run 20c, with the end-of-life timing reports
``release21/``      Release 2.1, runs 21a and 21b, with the end-of-life timing reports
``release30/``      Release 3.0, runs 30a and 30b, with the end-of-life timing reports
                    at 714 ps (``1g4/``) and 666 ps (``1g5/``)
``release31/``      Release 3.1, runs 31c and 31d, with the end-of-life timing reports
                    at 714 ps (``1g4/``) and 666 ps (``1g5/``)
``release32/``      Release 3.2, runs 32d and 32f, with the end-of-life timing reports
                    at 714 ps (``1g4/``) and 666 ps (``1g5/``)
``baseline/``       Tables of the layout before the area recovery of run 11
``excerpts/``       Short excerpts of sign-off logs, one file a run
==================  ========================================================
