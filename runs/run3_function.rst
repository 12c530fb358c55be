.. ==========================================================================
.. run3_function.rst
.. Bench, coverage, mutants and crossings after run 2
.. ==========================================================================

==============================================
Run 3: full bench, coverage, mutants, crossings
==============================================

Run 2 judged coverage and mutants with the workload run alone, and its
crossings check found the core request synchronizer cleared by the reset
exchange, which the entry did not name. The design description now lists all
twelve runs, and the synchronizer entry names ``u_cdc.exchange_q`` under
``gated_by``. The checks were run again by themselves on run 2's layout.

===========================  ==========================  ==========================
Check                        Run 2                       Run 3
===========================  ==========================  ==========================
bench                        1 run, passed               12 runs, passed
coverage, lines              94.2%                       99.5%
coverage, branches           88.4%                       99.4%
mutants, all                 23 of 30                    26 of 30
mutants, control             10 of 20                    18 of 20
crossings                    1 synchronizer failed       passed
===========================  ==========================  ==========================

Six mutants survive and are listed as open. They touch the descriptor
memory's write clock pin, the clock gate enable, the channel field of the
crossing's error reply, the stop term of the fetch issue, the STATUS test of
the crossing's issue, and the descriptor reader's done flag. Each needs a
run that observes it. One earlier bench build had the conflict run stop at
its watchdog; the committed bench passes it. The report lines are in
``runs/excerpts/``.
