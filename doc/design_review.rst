.. ==========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ==========================================================================

=========================
Lysekil-AWC design review
=========================

1 Scope
=======

The plan and the requirements were reviewed by engineers who had no part in
the plan. Each finding below is a failing case that was worked through the
plan by hand. The plan and the specification carry every fix, and each row
names the testbench run (``+test=NAME``) or layout run that covers it. Runs
are described in the verification plan, and layout runs in the run records.

2 First review
==============

The findings of the first review of the plan are listed below.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
R1   The channel clock gate opened only while arming, running or     high      The gate covers only window, FIR and gain, and is enabled by    ``workload``, ``reset_sweep``, the
     draining, so an armed channel never saw the trigger and a                 the core reset or any state other than IDLE. Sequencer, RAM     four-state simulation after reset
     reset from a random start left the lanes at random values                 wrappers and the lane register run on the free clock
R2   The kit's bank model ORs writes, its tap model is an empty      high      The project's own model of each macro, with the kit's LEF and   ``load`` (reloads a bank with a second
     stub, and its register file model has other ports than the LEF            Liberty                                                         waveform and plays it)
R3   A crossfade of two streams cannot pass one read port and one    medium    The crossfade is a gain envelope; seams between channels are   ``seams``
     FIR                                                                       complementary ramps
R4   The tap memory has no write mask, so two 32-bit writes of one   high      The core holds the low half and writes the word with the high  ``ahb``
     tap word lose the low half                                                half; the order is specified
R5   The latency table counted the bank read one edge short          low       Latency recounted edge by edge                                  ``workload`` latency and spread figures
R6   A reset of one side replays or invents a command through a      high      Crossing flops of both sides reset while either reset is       ``reset_sweep``, ``reset_core``,
     toggle handshake                                                          asserted, a reset exchange, and ERROR until ready               ``reset_fabric``
R7   A descriptor write can meet the arm's read of the two-clock     high      Busy bit set by the arm write, cleared only by a later idle    ``ahb`` (writes in each fabric cycle
     macro                                                                     snapshot; writes to a busy channel get ERROR                    after an arm)
R8   The conflict counter crossed as loose bits                      medium    The counter crosses inside the status snapshot of the          ``conflict``, the crossings check
                                                                               handshake
R9   ``load_ready`` accepted a beat in the cycle a core reset        medium    ``load_ready`` is its register ANDed with a reset of           ``reset_core``
     arrived                                                                   asynchronous assertion
R10  The south band could not hold the channels                      high      Outline from the first synthesis; descriptor memories beside   Placement run record, region densities
                                                                               their groups; channel regions reach into the bank band
R11  The bank read budget used cell delays faster than the kit's     high      Budget from kit figures; see row C3                             Placement timing of the bank read
R12  Port registers behind the channel gate arrived late             medium    Port registers on ungated branches                              Sign-off clocks check, port slack
R13  The drop analysis counted only the macros                       medium    Cell power from the workload plus macro power; straps over     Sign-off drop check
                                                                               the cell bands
===  ==============================================================  ========  ==============================================================  ======================================

3 Second review
===============

The cases of the second review are listed below. The table gives what the
specification now says and where it is shown.

===  ==============================================================  ========  ==============================================================  ======================================
No.  Failing case                                                    Severity  Fix                                                             Covered by
===  ==============================================================  ========  ==============================================================  ======================================
C1   A reset that asserts asynchronously into synchronous-reset      high      Every synchronous reset is synchronized on assertion as well   ``reset_fabric``, ``reset_sweep``
     flops splits a synchronizer and its edge detector, which                  as release. The toggle handshake is replaced by a four-phase
     decodes as a command; a cleared sending toggle does the same              level handshake, in which a reset only lowers a request
C2   A fabric reset clears the busy bit of a playing channel, and a  high      Busy is set by either reset and cleared only by an idle        ``reset_fabric``, ``reset_core``
     busy bit set by a reset could never clear                                 snapshot of a transaction sent after the setting event
C3   The bank read route exceeds 150 um and 16 inputs need four      high      Read data registers in the middle of the bank band, a          Placement timing of the bank read
     select levels                                                             transport register in the channel column on the spare edge,
                                                                               four select levels. The trigger latency becomes 14
C4   An AHB read of a playing channel's descriptors or taps meets    high      Descriptor and tap reads of a busy channel get ERROR and never  ``ahb``
     the sequencer on the only read port                                       reach the read port
C5   Integer delay and filter history at a seam had two readings     medium    The delay fills the start of the segment's own slot with       ``seams``, ``random``
                                                                               zeros; one FIR runs over the whole stream
C6   Conflicts depended on an undefined read-ahead schedule          medium    Fetches and the credit rule are specified exactly, and the     ``conflict``
                                                                               model follows them; bank occupancy is bounded
===  ==============================================================  ========  ==============================================================  ======================================
