.. ==========================================================================
.. spec.rst
.. Lysekil-AWC functional and physical specification
.. ==========================================================================

============================================
Lysekil-AWC waveform combiner: specification
============================================

1 Design
========

Lysekil-AWC plays stored waveforms on four DAC lanes. Each channel waits for
a shared trigger, then plays a program of up to 64 segments. A segment reads
8-bit samples from a shared waveform store of 32,768 samples, delays them by
an integer number of samples and a fractional phase, filters them through a
fractional-delay FIR whose taps also equalize the modulator, scales them by a
gain that ramps linearly across each seam, and rounds them to 8 bits. Every
channel delivers 4 samples per core cycle (5.6 GS/s at 1.4 GHz) on a 32-bit
lane. Firmware loads waveforms over a 64-bit valid/ready port, and programs
descriptors, taps and control over 32-bit AHB-Lite on the fabric clock.

The block is one flat level, ``lysekil_awc``, on ASAP7 with 24 kit SRAM
macros. The FIR length ``FIR_TAPS`` in the package ``awc_pkg`` sets the size
of the design and not its throughput. Section 10 records the value chosen
after trial synthesis.

1.1 Data formats
----------------

Samples are 8-bit two's complement values. A waveform sample address is 15
bits wide, with the bank in bits 14:11, the word in bits 10:3 and the sample
within the word in bits 2:0. A 64-bit word holds 8 samples, sample k in bits
8k+7:8k. A bank holds 2,048 contiguous samples.

A tap is a signed value of ``TAP_W`` bits with ``TAP_FRAC`` fractional bits.
``TAP_W`` is 16 for ``FIR_TAPS`` up to 4 and 12 for 5 taps, and ``TAP_FRAC``
is ``TAP_W`` - 2, so 1.0 is 16,384 with 16-bit taps. A tap word holds the taps
of one phase, tap k in bits ``TAP_W`` * k + ``TAP_W`` - 1 down to
``TAP_W`` * k. Unused upper bits are ignored.

A gain is a 12-bit unsigned value with 11 fractional bits, so 2,048 is 1.0
and 4,095 is just under 2.0.

1.2 Segment descriptor
----------------------

Each channel holds 64 descriptors of 64 bits. The fields are listed below.

======  ========  ===============================================================
Bits    Field     Meaning
======  ========  ===============================================================
14:0    start     Sample address of the first stored sample of the segment
24:15   length    Slot length in core cycles, minus 1 (1 to 1,024 cycles)
32:25   delay     Integer delay d in samples (0 to 255)
39:33   phase     Fractional phase in 1/128 sample, the tap word address
51:40   gain      Target gain G of the segment
63:52   slope     Gain step S per output sample
======  ========  ===============================================================

A program is descriptors 0 to ``seg_last`` of the channel, where ``seg_last``
is the field of the channel's CTRL register at the time of the arm command.

2 Output definition
===================

This section defines each lane's output sample by sample. The reference model
implements it exactly.

2.1 Slots and the sample stream
-------------------------------

Segment s of the program owns a slot of ``4 * L(s)`` output samples, where
L(s) is its length in cycles. Slots follow each other without gaps, so slot s
begins at stream position P(s), the sum of ``4 * L(j)`` over j < s. Because
every slot is a whole number of cycles, each core cycle of output belongs to
exactly one segment. The program has N = P(seg_last + 1) output samples.

The integer delay moves the segment's stored samples later inside its own
slot. The first d positions of the slot are filled with zeros, the stored
samples follow, and the slot keeps its length, so the last d stored samples of
a length-limited segment are not played and later segments do not move. For
0 <= i < 4 * L(s), the stream sample at position m = P(s) + i is::

    x[m] = 0                                        if i < d(s)
    x[m] = store[(start(s) + i - d(s)) mod 32768]   otherwise

Stream positions before 0 hold 0, because arming clears the filter history.

2.2 Filter
----------

The filter is one continuous FIR over the stream, with the tap set chosen by
the segment of the output sample. Its window therefore spans each seam, and
the first outputs of a segment take the last samples of the previous one as
history. For output position n in slot s::

    f[n] = sum over k = 0 .. FIR_TAPS-1 of tap(phase(s), k) * x[n - k]

The sum is exact, at most 26 bits wide.

2.3 Gain envelope and rounding
------------------------------

The gain moves one step per output sample toward the target gain of the
current segment, at the current segment's slope, and stops at the target.
With g[-1] = 0 at arm::

    g[n] = min(g[n-1] + S(s), G(s))   if g[n-1] < G(s)
    g[n] = max(g[n-1] - S(s), G(s))   otherwise

A seam between two channels' slices is formed by complementary ramps on the
two channels, which the optical combiner adds. Inside a channel the samples
switch at the seam while the gain ramps from the old target to the new one.

The output sample is the rounded and saturated product::

    y[n] = clamp((f[n] * g[n] + 2^(TAP_FRAC + 10)) >>> (TAP_FRAC + 11), -128, 127)

where ``>>>`` is an arithmetic shift, so halves round toward positive values.

2.4 Timing of the lanes
-----------------------

The pin register samples ``trigger`` at every ``clk_core`` edge. A trigger
event is an edge E0 at which the pin register changes from 0 to 1. Every
channel that is armed at E0 starts, and the others ignore the event. On a
started channel, the lane register after edge E0 + 14 + c holds samples
y[4c] to y[4c+3] in bits 7:0 to 31:24, for 0 <= c < N/4. At every other edge
the lane holds 0. The trigger latency is therefore 14 core cycles for every
channel and every program, and the latency spread between channels is 0.

3 Pipeline and fetch schedule
=============================

3.1 Pipeline
------------

The channel pipeline is listed below by core edge after E0. Edges 5 and 6
load the first two fetches; the first output group leaves the FIFO at edge 7.

=====  ===============================================================
Edge   Stage
=====  ===============================================================
0      ``trigger`` pin register
1      sequencer start, request register holds fetch 0
2      bank macro samples fetch 0, request register holds fetch 1
3      read data register at the bank band holds fetch 0
4      transport register in the channel column holds fetch 0
5      gather FIFO holds fetch 0
6      gather FIFO holds fetch 1
7      window register, a copy for each lane
8-10   FIR partial products, compression, carry-propagate sum
11-12  gain product
13     rounding and saturation
14     DAC output register beside the pins
=====  ===============================================================

3.2 Fetches
-----------

Each channel reads its stream as fetches. A fetch covers one virtual word of
the slot, where the virtual address of slot position i is
``(start(s) - d(s) + i) mod 32768``. The first fetch of a slot runs from
position 0 to the end of the virtual word that holds it, so it covers
``8 - ((start - d) mod 8)`` positions, clipped to the slot. Each later fetch
covers the next 8 positions, and the last is clipped to the slot. Fetches
never cross a slot boundary, and a slot of 4 or more samples always gives at
least 4 samples in its first two fetches.

For positions at or beyond d, the virtual address equals the store address, so
a fetch reads the store word that holds its virtual word. Positions below d
are masked to 0. A fetch whose positions are all below d makes no bank access.
Any other fetch addresses the bank and word of its virtual word, and this is
the access that conflict detection sees.

3.3 Fetch credit
----------------

The gather FIFO holds C = 32 samples. The sequencer keeps a credit count K of
free FIFO places, less the samples of fetches in flight. K is 32 at the start
of the program. At each core edge from E0 + 1 onward, the sequencer issues
the next fetch of the program if, before the edge, a fetch remains and K is at
least that fetch's sample count.
At the same edge K loses the issued fetch's sample count and gains 4 if the
window register loads a group at that edge. The window register loads one
group of 4 samples at every edge from E0 + 7 to E0 + 6 + N/4.

A fetch issued at edge e holds the request register after e, addresses its
bank in the cycle that follows, and enters the FIFO at edge e + 4. A group
loaded into the window at edge t takes its samples from the FIFO contents
after edge t - 1.

3.4 Minimum segment length and underrun
---------------------------------------

Playback is gapless for every program whose slots are all at least 2 cycles
long, and the specification requires at least 4 cycles, which leaves margin.
A shorter slot can empty the FIFO. The window register then loads a group
while the FIFO holds fewer than 4 samples, and the channel's sticky underrun
flag is set at that edge, E. The end of the program's RUNNING state is then
no longer specified, but the channel still returns to IDLE.

From release 1.3 the lane is muted while the flag is set, because a DAC must
never be driven with codes that are not specified. The lane register loads 0
at every edge at which the flag is 1, so the lane holds 0 from the output of
edge E + 1 on. The last sample played is the one that the lane register
loads at edge E, which comes from the group that the window loaded at
E - 7. The groups loaded into the window from E - 6 to E, including the
group that caused the underrun, are not played. The flag, and with it the
mute, is cleared by the edge that takes the next arm of the channel, or by a
core reset. STATUS, IRQ_STATUS and ``irq`` are unchanged by the mute.

The table below works the rule through the cases in which it meets another
event.

==============================  ==============================================
Case                            Lane
==============================  ==============================================
Underrun while RUNNING          0 from edge E + 1 to the next arm
Stop after the underrun, while  0; the stop does not clear the flag, and the
groups are still draining       drained groups are not played
Underrun in the last group of   0 from edge E + 1; DRAINING and the return to
a program                       IDLE follow as in section 4
Arm after the underrun          0 up to and including the arm's edge; the
                                program plays from its trigger as usual
Core reset                      0; the reset clears the flag and the lane
Stop, then a new arm, with no   The flag stays 0, so the mute never acts
underrun
==============================  ==============================================

Release 1.3 added the mute to the base layers of release 1.2 by a
metal-only change on spare cells. From release 2.0 the lane register of
``awc_channel`` loads 0 while the flag is set, with the same behaviour.

3.5 Bank occupancy
------------------

The credit rule keeps fetches at most 32 samples ahead of the window. The
fetch whose first position is m is therefore issued no earlier than edge
E0 + floor(m/4) - 2, and it must be issued no later than edge
E0 + floor(m/4) + 2 for the window to find it. Firmware keeps concurrent
channels on different banks over these intervals. A segment on bank b
occupies b from 9 cycles before its first group leaves the FIFO until 5
cycles before its last group leaves.

3.6 Bank conflicts
------------------

A conflict is two started channels that address one bank with different words
in the same cycle. The lowest channel that addresses a bank in a cycle wins
it, and the bank reads the winner's word. Any other channel on that bank whose
word differs from the winner's loses. A losing channel receives the winner's
word in place of its own, with its own mask and offset, and its sticky
conflict flag is set. A channel whose word equals the winner's shares the
read, which is not a conflict. A core cycle with one or more losing channels
increments the conflict counter, which is 16 bits wide and saturates at
65,535. The flags and the counter are cleared by a core reset, and a
channel's flag by its next arm.

The bank network is a crossbar of per-channel 16-to-1 selects, because a
crossbar broadcasts and has no internal conflicts, and its cost of N squared
switches is small at 4 by 16 (Interconnection Network Design, section
Crossbars). A multistage network would add conflicts inside the network to
those between channels.

4 Channel states and commands
=============================

Each channel is in one of the states below. The code is reported in the
channel's STATUS register.

====  ==========  ============================================================
Code  State       Meaning
====  ==========  ============================================================
0     IDLE        No program; the lane holds 0
1     ARMING      Reading the first descriptors and tap word, waiting for the
                  load pipeline to drain
2     ARMED       Waiting for a trigger event
3     RUNNING     Fetching and playing
4     DRAINING    The last group has left the FIFO; the pipeline is emptying
====  ==========  ============================================================

An arm command moves an IDLE channel to ARMING and records ``seg_last``.
ARMING lasts until the first descriptors and the first tap word are held and
the load pipeline is empty. For an arm command that the core takes at edge e
(section 6), the channel is ARMING after edge e and ARMED after the edge given
in the table below, which depends only on the number of segments. A beat
taken at edge e + 1 is written at edge e + 3, so load traffic does not
lengthen ARMING.

==============  ================
Segments        ARMED after edge
==============  ================
1 to 3          e + 6
4 to 64         e + 7
==============  ================

A trigger event at E0 starts a channel that is ARMED after edge E0. The
channel is RUNNING after edge E0 + 1. A channel that is still ARMING after E0
ignores the event, and a later event can start it. RUNNING ends at the edge that loads the last group into the window,
DRAINING lasts 7 cycles, and the channel is then IDLE again.

A stop command moves the channel to IDLE from any state at the core edge at
which the core takes it. At that edge and after it no fetch is issued and no
group enters the window, the groups already in the pipeline are played, and
the lane holds 0 from 7 core cycles later. A stop of an IDLE channel does nothing.

5 Memories
==========

The 24 macros are the kit's abstract views, used in place. The project keeps
its own simulation models of all three, because the kit's bank model ORs each
write into the old word, its tap memory model is an empty stub, and its
register file model has other ports than its LEF. Timing that rests on their
typical-only views is an estimate.

=================  =====================  =====  =========================  ============================================
Role               Macro                  Count  Clock                      Access
=================  =====================  =====  =========================  ============================================
Waveform bank      ``fakeram_256x64``     16     ``clk_core``               Written from the load port, read by channels
Tap memory         ``fakeram7_128x64``    4      ``clk_core``               Written and read through the crossing
Descriptors        ``fakeregfile_64x64``  4      write ``clk_fabric``,      Written from AHB in 32-bit halves, read by
                                                 read ``clk_core``          the sequencer and through the crossing
=================  =====================  =====  =========================  ============================================

The tap memory has no write mask. Firmware writes a tap word as its low half
(offset 0) and then its high half (offset 4). The core holds the most recent
low half written to the channel's tap space, and a high-half write stores the
whole word, the new high half over the held low half, at the high half's
address. A low-half write alone changes no tap word. A read returns the
stored word's half, never the held value.

The descriptor memory has a bit mask, so each 32-bit write stores its half
directly on ``clk_fabric``.

6 Load port
===========

A beat is transferred at a ``clk_core`` edge at which ``load_valid`` and
``load_ready`` are both 1. It writes ``load_data`` to word
``load_addr[7:0]`` of bank ``load_addr[11:8]``. The beat is held in the pin
register, which takes the pins at every edge with a valid bit that only a
transferred beat sets, then in a write register in the middle of the bank
band, and the bank writes it 2 edges after the beat was taken, so a program that is armed
after the last beat reads the new data.

``load_ready`` is registered. Out of reset, it is 1 after an edge if every
channel was IDLE after the edge before. An arm command that the core takes
at edge e leaves the channel in ARMING after e, so ``load_ready`` falls
after edge e + 1 and a beat can still be taken at that edge. The channel
stays in ARMING until that beat is written.

``load_ready`` changes only at ``clk_core`` edges, also across a core
reset, and the pin register takes its beat from the same value that the
pin shows. It is the ready register ANDed with the synchronized core reset
of section 7.2. When ``rst_core_n`` falls between edges k and k + 1, the
synchronized reset is 1 after edge k + 2, so ``load_ready`` is 0 after that
edge, and the core's registers take their reset values at edge k + 3. A
beat taken at edge k + 2 or earlier is written 2 edges after it was taken,
because the path from the pin register to the banks has no reset. No beat
is taken at a later edge while the reset holds, and the word that an
offered beat addresses keeps its contents. When ``rst_core_n`` rises
between edges r and r + 1, ``load_ready`` is 0 up to edge r + 3 and 1 after
it. A fall or rise of the pin within the first synchronizer stage's setup
and hold window can be taken one edge later, which moves each of these
edges by one. With ``test_mode`` at 1 the synchronizers pass the pin, and
``load_ready`` falls with ``rst_core_n``. A fabric reset alone does not
touch the load port, and ``load_ready`` follows this section throughout it.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

``clk_core`` runs at 1.4 GHz and ``clk_fabric`` at 350 MHz, and the two are
unrelated. ``clk_fabric`` may stop outside a reset, and an access that needs
the crossing then waits for it. In scan shift both are driven at 100 MHz. Each channel has one
clock gate, which gates only its window, FIR and gain stages. Its enable is
the core reset, a channel state other than IDLE, or a valid group in any of
those stages, so that groups in flight after a stop still play out. Its test
enable is ``scan_en``. The sequencer, the memory wrappers and the DAC output register
run on the free clock.

Every clock net above the leaf buffers is routed on M6 and M7. These are the
root, trunk and branch nets, including the nets into the clock gates and the
memory clock buffer chains, and no clock net uses M8 or M9. Wire below M6 on
such a net is accepted only as pin access, which is wire within 0.75 um of
one of the net's own pins, measured along the wire from the pin shape. Cell
pins are on M1, and the climb to M6 takes one jog on each of M2 to M5, each
shorter than a track pitch of the layer above (0.036, 0.048, 0.048 and 0.064
um), 0.196 um in all. A pin under the supply straps has its via stack moved
clear of them, which adds at most half the span of a strap pair on M5
(0.156 um) and on M6 (0.336 um), so 0.688 um is the largest pin access
expected. The clock-layer report of the routed design gives each clock
net's length by layer against this rule.

7.2 Resets
----------

Both resets are active low and may be asserted at any time. Each is
synchronized in its own domain and into the other one by two-flop
synchronizers that synchronize assertion as well as release, so every flop
that uses a reset sees it change at the same edge. No output follows a
reset pin between clock edges. The outputs that a reset drives
(``load_ready``, ``ahb_hreadyout`` and ``ahb_hresp``) take the synchronized
reset of their clock, and each port takes its transfer decision from the
value that its pin shows. With ``test_mode`` at 1 the synchronizer outputs
follow the reset pins.

The kit's flops have only an inverting output, so the second stage of each
reset synchronizer holds the complement of the first and takes the first
stage's QN pin to pin, with no cell between the stages. The first stage
samples the inverted pin, and the second stage's QN is the synchronized
reset, which goes straight to the test bypass (an AND-OR cell). Both stages
of each pair are placed next to each other on one clock leaf buffer. No
flop of the block has an asynchronous clear or set.

The minimum length of each reset is 8 periods of ``clk_fabric`` (22.9 ns)
with both clocks running. That covers the synchronizers of both domains and
the reset exchange of the crossing in section 7.3.

A core reset alone, within 4 core cycles of the fall of ``rst_core_n``,
makes every channel IDLE, drives 0 on every lane, clears the flags and the
conflict counter, and keeps the contents of all memories. A crossing access
that is pending in the fabric ends with an ERROR response, and every
channel's busy bit is set. An access whose reply reaches the fabric up to 3
``clk_fabric`` edges after the fall can still end OKAY. The core may already
have carried out that access, so ERROR after a reset means that the outcome
is not known, never that a write was left undone; the access is never
replayed. The AHB slave keeps serving CSR accesses.

A fabric reset alone clears the AHB slave and the fabric registers (CTRL,
IRQ_ENABLE, IRQ_STATUS and the held status), sets every busy bit and leaves a
running channel running. The AHB slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low during the reset and takes no transfer. A transfer taken
in the 2 ``clk_fabric`` edges after ``rst_fabric_n`` falls may or may not
take effect. Its synchronized
reset ends 2 ``clk_fabric`` edges after the pin rises, and the first transfer
is taken in the address phase after that.

7.3 Crossing
------------

All traffic between the domains, but the descriptor data inside its two-clock
macro, uses one request channel. The fabric side sends one transaction at a
time as a four-phase level handshake: it raises a request with its payload
held, the core acts and raises an acknowledge with its reply held, the fabric
takes the reply and drops the request, and the core drops the acknowledge.
A level handshake cannot invent a transaction when either side is reset,
because a reset only ever lowers a request.

The crossing flops of each side are reset while the reset of either domain is
asserted. In addition, the core side stays in reset until it has seen the
fabric side in reset and out of it again, so a request that was pending when
a reset arrived is dropped on both sides and never replayed.

The transactions are listed below. Every reply carries a status snapshot:
each channel's state code, conflict flag and underrun flag, and the conflict
counter. When no AHB access needs the crossing, the fabric sends STATUS
transactions one after another. At the rated clocks, STATUS and
CONFLICT_COUNT show a snapshot at most 24 ``clk_fabric`` cycles old, a busy
bit clears and an IRQ_STATUS bit is set within 24 cycles of the core event,
and XING_STATUS reads 1 within 24 cycles after the last reset ends.

=============  ==============================================================
Transaction    Core action
=============  ==============================================================
STATUS         Reply with the snapshot
ARM            Arm the channel with ``seg_last``, if it is IDLE
STOP           Stop the channel
DESC_READ      Read one half of a descriptor, if the channel is IDLE
TAP_READ       Read one half of a tap word, if the channel is IDLE
TAP_WRITE      Write one half of a tap word, if the channel is IDLE
=============  ==============================================================

A space transaction to a channel that is not IDLE in the core returns an
error, and the AHB access ends with ERROR.

7.4 Busy bit
------------

Each channel has a busy bit in the fabric domain. It is set by an arm write,
by a core reset and by a fabric reset. It is cleared only when a transaction
that was sent after the setting event completes with a snapshot in which the
channel is IDLE. Descriptor and tap accesses and arm commands to a busy
channel end with ERROR and never reach a memory. The clearing of a busy bit
that was set by an arm write also sets the channel's done bit in IRQ_STATUS.
A busy bit that a reset has set since the arm clears without setting done.

7.5 Synchronizer MTBF
---------------------

Every crossing and every reset synchronizer is a chain of two flops, and it
fails when the first stage has not settled by the time the second stage
samples it. No other register samples a signal that can change between its
clock edges. The load port's beat register, for example, takes
``load_valid`` and ``load_ready``, which are both timed to ``clk_core``.
The mean time between failures of one synchronizer is

::

    MTBF = 1 / (f_d * f_c * T0 * exp(-t_r / tau))

where f_d is the rate of edges at the first stage's input, f_c the frequency
of the sampling clock, t_r the resolution time, tau the regeneration time
constant and T0 the window of the first stage per input edge. The design MTBF is the
reciprocal of the sum of the failure rates. ``make mtbf`` recomputes every
figure in this section from the routed layout, and fails when the design
MTBF with tau x 1.11 is below 1e6 years or when a cell does not give an
acceptable fit.

The resolution time t_r is the setup slack of the path from the first
stage's clock pin to the second stage's D pin, timed on the routed layout
at SS with extracted parasitics in the func mode. It therefore carries the
end-of-life derates, the clock uncertainty and the clock reconvergence
pessimism, and equals the clock period less uncertainty, setup,
clock-to-output, the logic between the stages and the skew.

tau and T0 come from transient simulation of the kit's extracted netlist of
the first-stage cell with the SS models at 0.63 V and 100 C and a 2 fF load.
The clock is held high after the measured edge, and the offset of the data
or reset edge from the clock edge at which the flop just captures is found
by bisection to 1e-20 s. The offset is then stepped from 1e-18 to 1e-10 s
away from that point on each side, and the settling time is read where the
output enters the band of 10% of the supply at its final rail for the last
time. On each side the settling time is fitted by t = t0 - tau ln(d), with
d the distance from the critical offset, over at least 7 points and 2
decades, with R squared of at least 0.995, every delay at least 3 tau above the nominal settling time, and tau of the
deep and shallow halves within 15% of each other. The half with the larger
tau gives tau and T0 = exp((t0 - t_nom) / tau), where t_nom is the nominal
settling time. The windows of the two sides are added, and the larger tau is
used for both. A side whose output settles within a fixed time however close
it comes to the critical offset adds nothing, as long as t_r exceeds that
time. The MTBF
is given with tau as simulated and with tau x 1.11, the end-of-life derate
of late cell delays.

A handshake level (``u_cdc.u_req_sync`` and ``u_cdc.u_ack_sync``) changes
at most once every 3 ``clk_fabric`` periods, which is 1.17e8 edges per
second. The reset inputs and the reset exchange of ``u_cdc.u_exchange_sync``
change only when a reset is asserted or released, and they are counted at
an assumed 1,000 edges per second.

The first-stage cells are characterized as follows.

========================  ===========  ========  ========  =====================
Cell                      Input edge   tau (ps)  T0 (s)    Nominal settling (ps)
========================  ===========  ========  ========  =====================
SDFHx4_ASAP7_75t_L        D rise       10.8      1.05e-12  66.1
SDFHx4_ASAP7_75t_L        D fall       11.3      9.89e-13  64.6
========================  ===========  ========  ========  =====================

Every synchronizer uses SDFHx4_ASAP7_75t_L as its first stage. In every
synchronizer the second stage holds the complement of the first and takes
the first stage's QN pin to pin, and the two stages hang on one leaf buffer.
The clear of a crossing synchronizer (``awc_sync``) acts on its first stage
only, so the second stage clears one clock later. That is safe because
every register that reads ``req_sync`` is held by the same clear, both
readers of ``ack_sync`` are held by ``fabric_xrst``, and both clears last
at least two cycles. ``make mtbf`` refuses a layout in which a cell stands
between the stages or the stages hang on different clock nets. The table
below gives the resolution time of each synchronizer on the routed layout
of release 3.2 at 714 ps (``make mtbf-grades``).

===============================  ==============  ==========  ========  ==============  ========
Synchronizer                     Clock           Setup (ps)  Clock to  Between stages  t_r (ps)
                                                             Q (ps)    (ps)
===============================  ==============  ==========  ========  ==============  ========
``u_cdc.u_req_sync``             ``clk_core``    26.3        59.6      0.1             607.6
``u_cdc.u_ack_sync``             ``clk_fabric``  27.3        59.3      0.1             2699.8
``u_cdc.u_exchange_sync``        ``clk_core``    26.4        59.6      0.1             607.7
``u_core_rst.g_sync``            ``clk_core``    27.9        58.3      0.1             606.8
``u_core_rst_in_fabric.g_sync``  ``clk_fabric``  27.6        58.6      0.1             2700.1
``u_fabric_rst.g_sync``          ``clk_fabric``  27.2        59.0      0.1             2700.3
``u_fabric_rst_in_core.g_sync``  ``clk_core``    27.7        58.0      0.1             607.8
===============================  ==============  ==========  ========  ==============  ========

The next table gives the MTBF of each synchronizer on the same layout.

===============================  ================  ============  ============================
Synchronizer                     Edges per second  MTBF (years)  MTBF with tau x 1.11 (years)
===============================  ================  ============  ============================
``u_cdc.u_req_sync``             1.17e8            1.0e11        4.7e8
``u_cdc.u_ack_sync``             1.17e8            2.6e92        1.2e82
``u_cdc.u_exchange_sync``        1,000             1.2e16        5.5e13
``u_core_rst.g_sync``            1,000             1.1e16        5.1e13
``u_core_rst_in_fabric.g_sync``  1,000             3.1e97        1.5e87
``u_fabric_rst.g_sync``          1,000             3.1e97        1.5e87
``u_fabric_rst_in_core.g_sync``  1,000             1.2e16        5.5e13
Design                                             1.0e11        4.7e8
===============================  ================  ============  ============================

The design MTBF is 1.0e11 years with tau as simulated and 4.7e8 years with
tau x 1.11 at 714 ps, and 1.3e9 and 9.1e6 years at 666 ps, above the limit
of 1e6 years. It is set by ``u_cdc.u_req_sync``, the only synchronizer
whose input changes at the handshake rate.

In release 1.0 every reset synchronizer had cells between its stages,
because its second stage took the true value of the first through an
inverter, and the design MTBF with tau x 1.11 was 9.8e4 years. Release 1.1
joined the reset synchronizers pin to pin by an ECO (5.4e6 years), and
``u_cdc.u_req_sync`` kept an inverter and the AND gate of its clear between
its stages (46.7 ps). Release 1.2 builds both fixes from the RTL, which
raised the resolution time of ``u_cdc.u_req_sync`` from 552.5 to 607.8 ps.

These figures rest on the kit's predictive transistor models, at the SS
corner only, with the clock held high after the edge so that the master
latch alone resolves. The fitted line is extrapolated far beyond the
simulated range, from at most 220 ps past the nominal settling time to
resolution times of 430 ps and more.

8 Floorplan and power
=====================

The die is a rectangle 3:2 wider than tall, sized for 63% starting
utilization of the current netlist with its spare cells (section 10.2). From north to south it has
a strip for the AHB slave, the fabric side of the crossing and the trigger
register, a band of 16 banks in four groups of four, and a band of four
channel columns. Bank group g sits above channel column g. Each descriptor
memory sits beside its group next to its sequencer, and each tap memory
beside its FIR. The read data registers sit in the middle of the bank band,
so that no wire from a bank to its register is longer than half the band,
and the transport register carries the word down into the column. The
loader's write register sits there too. Macros stand 1.08 um apart and the
two bank rows 1.2 um apart, which leaves the router room at their edges.

The DAC lanes and the load port sit on the south edge in the serializer's
order, channel 0 at the west end, LSB first, and the load port east of lane
3. The trigger, AHB-Lite, clocks, resets and scan ports sit on the north
edge. The committed pin order file is a hand-off view.

The power grid has M1 and M2 followpins, M5 straps over the macros and the
cell bands, and meshes on M8 and M9. The drop analysis adds 3 mW for each
bank, 1 mW for each tap memory and 0.5 mW for each descriptor memory to the
cells' power from the sustained workload. The static drop stays within 3%
per rail.

8.1 Bank read budget
--------------------

The one-cycle bank read runs from the bank macro's clock to the read data
register in the middle of the bank band. The first select level sits on each
group's spine and the last one beside the registers, so the longest wire is
about 120 um across the band plus 40 um up and down it. The budget at SS with
the end-of-life derate is given below.

==============================================================  ======
Item                                                            ps
==============================================================  ======
Period                                                          714
Setup uncertainty                                               20
Skew between macro and read data register                       30
Clock OCV on the unshared tree, estimate                        25
Macro clock to output, 218 x 1.16 (typical view, estimate)      253
16-to-1 select, 4 levels of AO22 at 45                          180
Wire, 160 um with repeaters at 0.67 ps/um                       107
Register setup                                                  20
Margin                                                          79
==============================================================  ======

The transport register in the channel column takes the word on the next edge,
over at most 190 um, with more than 400 ps to spare. A real memory must reach
its read data within 253 ps at the slow corner including its derate; the
margin and up to 50 ps of useful skew on the read data registers absorb a
slower one.

8.2 Power and clock gating
--------------------------

Release 1.1 draws 185.4 mW at the sustained workload at the typical corner,
of which 54.0 mW are the fixed macro figures of section 8. The table below
gives the rest by kind, measured on the release 1.1 layout by
``flow/power_units.py`` from the sign-off power analysis (``runs/baseline/``).

=======================  ==========  ===============================================
Kind                     Power (mW)  Where it goes
=======================  ==========  ===============================================
Macros, clock pins       94.5        1.345 pJ for every edge of every macro clock,
                                     whether the macro is enabled or not
Register internal        15.4        8.4 mW in the sequencers, whose registers
                                     run on the free clock
Combinational            10.5        gain, FIR and window arithmetic
Clock network            7.7         tree and channel gates
Leakage                  3.3         mostly the macros
=======================  ==========  ===============================================

Each memory therefore has a clock gate of its own in its wrapper, enabled by
the memory's own enable (``ce`` of a bank or tap memory, ``wen`` and ``ren``
of a descriptor memory). The macro samples the same enable at the same edge,
and a cycle without an enable changes nothing in it, so the gate changes no
function. While playing, the four channels read about two of the 16 banks a
cycle, and the tap and descriptor memories are read a few times per segment.

Registers written under an enable were found by ``flow/enable_groups.py``
from the RTL and the workload (``runs/baseline/enable_groups.rst``). Groups
that are wide and seldom written get a clock gate in place of a hold
multiplexer on every bit. The gated groups are listed below.

=====================================  =======================  ==========  ==========
Group                                  Enable                   Bits        Write rate
=====================================  =======================  ==========  ==========
Segment queue entry (16 per channel)   ``raw_valid_q`` and the  42 x 64     0.004
                                       entry's write index
FIR tap sets (one per channel)         ``tap_shift``            64 x 4      0.004
Window FIFO place (32 per channel)     ``write`` and the        8 x 128     0.045
                                       place's write mask
=====================================  =======================  ==========  ==========

Every gate is ``awc_clock_gate``, whose test enable is ``scan_en``, so shift
clocks every scan flop. Its enable is timed at SS with the end-of-life derate
against the gate's own clock, which arrives ahead of the registers behind it
by the depth of the tree below the gate: about 210 to 250 ps for a channel
gate, one leaf buffer for a memory gate. The memory gates are ICGx8DC, the
only gate that drives a 25 fF macro clock pin within 50 ps, and it needs
about 75 ps of enable setup at SS. The gate enables are therefore the
tightest paths of their units, and the flow repairs them with the rest.
Groups whose enable comes late or changes often
keep their multiplexers: the window register (0.36), the lane gains
(0.36) and the next fetch (0.19). The loader's beat address and data
registers have no enable from release 3.0 on: they take the pins at every
edge, and only the beat valid bit follows the handshake (section 12.3).

8.3 Clock trees
---------------

Each clock has one tree from its pin on the north edge. The tree builder
balances the registers to 45 ps on the placement estimate, and the leaves
behind clock gates are then evened out by buffers ahead of the early ones
into a window of 30 ps. The fabric tree is delayed at its root so that its
mean insertion delay meets the core tree's, which the scan inputs need.

Each memory clock pin has a gate of its own (ICGx8DC) beside the pin and a
chain of BUFx12f buffers at most 20 um apart from the tree to the gate. The
gate takes the first free sites outside the memory's halo in the pin's row,
or in the nearest row with room, and is held there from the tree stage on,
so that legalization moves logic cells out of its way. The two gates of a
descriptor memory stand in adjacent rows. The
chain starts from the tree net whose arrival puts the memory pin inside the
registers' window of its clock, aimed 12 ps inside the latest register on
the placement estimate, because extraction puts the memories 8 to 12 ps
later against the registers. Release 1.3 hung every chain on the nearest
leaf's input, which put the bank clocks up to 17.6 ps after the latest
register and the fabric descriptor write clocks, whose nearest fabric
leaves are in the north strip, 81 to 167 ps after.

The tree is sized on the placement estimate before the chains are hung on
it. After global routing, the driver of every clock net whose loads read
over 45 ps on the route estimate is sized one step up (BUFx8, BUFx12f,
BUFx16f, BUFx24), and the net is routed again. On release 2.0 the two
chain heads 24 um from the BUFx12f of ``clknet_7_8_0_clk_core`` read
50.05 ps and 49.8 ps at SS on the sign-off extraction, the first over the
50 ps limit. Release 2.1 drives that net from a BUFx24, the only driver
that the step sized. On the routed extraction, before the routed repair,
the driver of a clock net whose loads read over 46 ps at SS takes its SLVT
twin, and if the net still reads over 46 ps, the next larger SLVT buffer,
with the nets of every cell that legalization moved routed again
(section 12.4).

Skew is stated over all sinks of each tree, registers and memory clock pins
alike, at SS with the end-of-life derate, for the late and the early
arrivals. The goal is 45 ps and the limit 60 ps (``make check-clock-skew``).
On the release 1.3 layout this reads 56.8 ps on ``clk_core`` and 181.2 ps
on ``clk_fabric``, late. On release 2.0 it reads 44.0 ps late and 34.4 ps
early on ``clk_core``, and 11.9 and 13.4 ps on ``clk_fabric``, with every
memory clock pin inside its registers' window (run 20b).

9 Test
======

Scan uses ASAP7 mux-D flops on 8 chains, stitched by location within each
clock domain, with a lockup latch where a chain changes clock. Once the clock
tree is built, each chain keeps its flops and is reordered so that its flops
follow one leaf buffer after another, which keeps most links free of skew and
of hold buffers. Chain lengths stay within 10% of each other, and no chain
ends on a synchronizer's first stage. The macros are outside the chains.
``test_mode`` bypasses the reset synchronizers and ``scan_en`` enables every
clock gate, those of the memories and of the gated register groups too.

The testbench catches 28 of the 30 mutants that the sign-off mutant check
plants on the release 2.0 RTL, and all 20 of its control mutants (run 20b),
as it did on release 1.2 (run 12).
The two that survive change nothing that a port shows, for the reasons given
below. The descriptor memory write clock inverted in one channel, a survivor
of release 1.1, is now drawn on the gated clock behind the memory's write
gate, and the ``reset_core`` run catches it.

Each channel's gated clock must stop within 6 core edges of the channel
becoming IDLE, out of reset and scan, because the last group in flight
leaves the gain stage 6 edges after a stop. A second top module of the
testbench holds every channel to this in all twelve runs
(``make check-gate-idle``). It catches the survivor that holds one
channel's clock gate enable at 1, in channel 1 after 7 edges. The module
watches a net inside the design, which the sign-off testbench may not do,
so the sign-off mutant check still counts that mutant as a survivor.

The same runs hold each of the 28 gated memory clocks (16 banks, and per
channel the tap memory and both clocks of the descriptor memory) to its
enable: the gated clock must rise in exactly the cycles in which the memory
is enabled or ``scan_en`` is high. A memory gate held open changes no port,
so only this check sees it. In the workload run 11,873 of the 247,344
memory clock edges pass the gates.

=======================================  =================================================
Mutant                                   Why no port shows it
=======================================  =================================================
Channel clock gate enable held at 1      The gated stages then also run while the channel
(one channel)                            is IDLE. The valid bits keep the lane at 0, and
                                         the next arm clears the window and the FIFO
                                         pointers. Stale FIFO words can differ, but a
                                         program reads them only after an underrun, whose
                                         samples are not specified (section 3.4). The
                                         gated clock is not a port. The testbench's gate
                                         check catches it, outside the sign-off runs.
Crossing error reply taken from the      The core side's error is set only by a command to
wrong channel                            a channel that is not IDLE, and the fabric sends
                                         none. An arm write and either reset set the
                                         channel's busy bit, which clears only when a
                                         later snapshot shows the channel IDLE
                                         (section 7.4). The arm's own reply is taken after
                                         the channel has left IDLE, and a reset only ever
                                         moves a channel to IDLE. A command that the core
                                         took before a fabric reset acts within 3 core
                                         cycles, long before the reset exchange
                                         (section 7.3) lets the next snapshot through.
                                         The error is therefore always 0 while the
                                         master holds ``ahb_hready`` low during the
                                         slave's wait states, as AHB-Lite requires. A
                                         master that raises it in a wait state moves
                                         the pending access to another channel, which
                                         can then be armed twice; the bench models a
                                         single-slave bus and does not drive that.
                                         An own formal proof holds the first part
                                         without a bound for the design's control
                                         unit, and with the rule dropped finds a
                                         47-step trace of the second
                                         (``make check-formal-survivor``)
=======================================  =================================================

10 Sizing
=========

``FIR_TAPS`` was set by laying out 2, 3 and 4 taps in full, each with the same
flow, settings and die (243.81 by 162.54 um), from synthesis at the slow
corner to the routed design. The counts below are standard cells without
well taps, fillers and ties, as the flow's stage reports count them. The
placed count is that after the repairs of placement, and the final count
that of the routed design.

==========  =================  =========  ===========  ============  ============
FIR_TAPS    Synthesized cells  Registers  Cell area    Placed cells  Final cells
==========  =================  =========  ===========  ============  ============
2           66,487             11,396     9,153 um2    77,941        96,501
3           70,752             12,100     9,931 um2    90,692        101,424
4           77,023             12,804     10,845 um2   96,826        102,205
==========  =================  =========  ===========  ============  ============

The placed counts are not comparable with each other, because the setup
repair of placement is taken back when the fully timed result is worse than
its start, as it was for 2 taps. That repair then happens after the clock
tree. The final counts are comparable, and 2 taps come nearest to the
planned 85,000. ``FIR_TAPS`` is therefore 2, with 16-bit taps. The window
holds 5 samples, each output sample costs two 8 by 16 products, and the
pipeline keeps its stages, so throughput and the 14-cycle trigger latency do
not change.

The final cells of the routed design fall into the kinds below, first for the
equal-treatment layouts and then for the closed 2-tap layout on its own die
with the scan chains reordered after the clock tree (section 9) and the
synchronizers on fast flops (section 7). Cells are
sorted by the names that the flow's steps give them (``flow/cell_kinds.py``).

=====================  ========  ========  ========  ===============
Kind                   2 taps    3 taps    4 taps    2 taps, closed
=====================  ========  ========  ========  ===============
Logic                  52,326    53,347    60,249    50,373
Flops                  11,396    12,100    12,804    11,396
Lockup latch and       5         5         5         5
clock gates
Clock tree buffers     721       753       836       685
Hold buffers           3,790     4,017     3,877     1,814
Scan enable buffers    490       522       557       483
Port buffers           290       308       314       301
Repair buffers         24,428    20,650    11,701    17,185
Repair logic           3,055     9,722     11,862    12,144
Total                  96,501    101,424   102,205   94,386
=====================  ========  ========  ========  ===============

Repair buffers and repair logic are the work of the slew, capacitance and
setup repairs. About 10,000 buffers come from the slew repair at placement,
where a synthesized cell drives a net with a wire too long or a fanout too
large for the 90 ps limit at SS, and the rest from setup repair, which also
rebuilds logic cones (repair logic) and replaces buffers by inverter pairs.

The clock tree stage of the first sign-off layout (3 taps) added 7,640 cells.
Its clock tree has 753 buffers, and hold repair at the tree and after routing
added 4,017 hold buffers, the rest being setup repair once the clocks were
propagated. Of the hold buffers, 1,927 chains ended on a scan input and 352 on
a functional data input. The scan chains were stitched by location before the
tree existed, so four of every ten links (4,845 of 11,394 on the 2-tap
netlist) joined flops of different leaf buffers, and the capturing flop's
clock could arrive later than the launching one by more than the
clock-to-output delay less the hold time, the 8 ps uncertainty and the 10 ps
repair margin. The chains are now reordered by leaf after the tree, so that
92% of the links share a leaf, and the hold buffers fell from 3,790 to 1,837
on the 2-tap netlist. The remaining hold buffers sit where a chain passes from
one leaf to the next and on short functional paths between leaves.

In the closed layout the clock tree stage adds 7,868 cells to the 85,197
placed ones: 685 clock tree buffers, 722 hold buffers, 6,816 repair buffers
and 1,357 cells of rebuilt logic, less 1,687 logic cells that the rebuilt
cones replace. Global route and routing add 1,092 hold buffers and 229
repair buffers, for 94,386 final cells.

The die is sized for 63% starting utilization on the 2-tap netlist. Its
9,153 um2 of cells grow by 831 um2 when the flops are replaced by scan flops,
and the macros take 13,617 um2, so the rows must hold 37,462 um2. A 3:2 die
with the core 1.08 um inside it on every side has 584 rows of 4,400 sites,
a core of 237.60 by 157.68 um (37,465 um2), and a die of 239.76 by 159.84 um
(38,323 um2).

10.1 Release 1.2 recovery
-------------------------

Release 1.2 recovers power and area on the outline, pins and memories of
release 1.1. The baseline tables of release 1.1 and the tables of release
1.2 stand side by side in ``runs/baseline/`` and ``runs/release12/``. Each
change below answers a cause in the baseline and names the figure that it
moved, from the release 1.1 layout to the release 1.2 layout.

==========================================  ============================================  =====================================
Change                                      Cause in the baseline                         Figure moved
==========================================  ============================================  =====================================
A clock gate for each memory clock,         94.5 mW on macro clock pins, every edge        Macro Liberty power 94.5 to 4.8 mW
enabled by the memory's own enable          charged whether enabled or not
(section 8.2)
Clock gates for the segment queue entries,  4,252 sequencer flops under an enable,         Sequencer register power 8.4 to
the FIR tap sets and the window FIFO        8.4 mW of sequencer register power,            4.0 mW; synthesized cells 66,487 to
places in place of hold multiplexers        1,024 FIFO bits written at 0.045              56,901, cell area 9,153 to 8,424 um2
Synchronizer fix in the RTL, the clear of   5.4e6 years of design MTBF, set by the         Design MTBF 2.2e8 years with tau
``u_req_sync`` ahead of its first stage,    AND gate between the stages of                 x 1.11; no cell between any stages
stages placed together on one leaf          ``u_req_sync``
Scan enable tree of 24-flop leaves and      1,032 repair buffers below ``scan_en``         Placed cells 74,813 to 72,257
levels of eight strong buffers above
Slew repair ahead of the tree stage's       Reordered scan links with up to 607 ps of      Tree stage start -100.7 to -45.6 ps,
setup repair                                slew on functional outputs                     inserted buffers 11,586 to 6,271
Setup repaired to 15 ps at every stage      Sign-off 2.4 ps worse than the routed          Sign-off setup +21.9 ps
                                            estimate on the ``load_valid`` path
==========================================  ============================================  =====================================

The gates were chosen from the enable groups of the workload
(``flow/enable_groups.py``). Groups with a late enable or a high write rate
keep their multiplexers, as section 8.2 lists. The sign-off power of release
1.2 is 89.3 mW at the workload, against 185.4 mW, with the fixed macro
figures of 54 mW in both.

Cell area stays above the goal of 11,400 um2 at 11,779 um2. Three further
attempts were made on it and dropped (``runs/run11_recovery.rst``):
synthesis with the floorplan's die, memories and pins, which placed 2,011
more cells; a placement density of 0.80, which placed 2,578 more; and setup
repair only from the tree stage on, which saved 230 um2 but put SLVT in
30.9% of the cells, over the limit of 28%. What limits the area is the
repair of the gain and FIR arithmetic after placement (most of the 8,191
cells of rebuilt logic) and the slew repair of the nets that fan out to all 16 banks
across the bank band (14,585 repair buffers in all).

The starting utilization that the release 1.2 netlist gives on the
unchanged outline is 61.0% by the rule of this section (8,424 um2 of cells,
831 um2 more for the scan flops and 13,617 um2 of memories over 37,465 um2
of rows), against 63% for release 1.1.

10.2 Release 2.0 outline
------------------------

Release 2.0 takes the outline that the utilization target gives for its own
netlist. The starting utilization U is

    U = (A_cells + A_spare + A_macro) / A_rows

where A_cells is the area of the synthesized cells once the flops are scan
flops and the synthesis buffers are removed (the netlist of the floorplan),
A_spare that of the spare clusters and repeaters (section 11), A_macro that
of the 24 macro outlines, and A_rows that of the rows of the core, which
stands 1.08 um inside the die on every side. A 3:2 die of N rows has a
height of 0.27 N + 2.16 um, a width of 0.405 N + 3.24 um and rows of
7.5 N + 20 sites of 0.054 um, so N must be even. U must be 63% within
0.5 points.

The release 2.0 netlist gives the areas below, measured on the floorplan
and the placed release layout (layout 20-13 of run 20). The spare count
follows the outline, but a cluster more or less moves U by 0.005 points.

======================================================  ============
Item                                                    Area (um2)
======================================================  ============
Synthesized cells, 56,119 (synthesis report)            8,356
Floorplan netlist, 55,793 cells with scan flops         9,158
Spare cells, 77 clusters and 142 repeaters              173
Macros, 16 banks, 4 tap and 4 descriptor memories       13,617
Sum                                                     22,948
======================================================  ============

The sum over 0.63 asks for 36,426 um2 of rows. The table gives the
outlines around it.

======  ============  ================  ===========  ==========
Rows    Sites a row   Die (um)          Die (um2)    U
======  ============  ================  ===========  ==========
574     4,325         235.71 x 157.14   37,040       63.40%
576     4,340         236.52 x 157.68   37,294       62.96%
578     4,355         237.33 x 158.22   37,550       62.53%
======  ============  ================  ===========  ==========

576 rows come nearest to 63%, so the die is 236.52 by 157.68 um
(37,294 um2), the core 234.36 by 155.52 um with 36,448 um2 of rows. The
layout configuration holds the die area to this figure as a goal. Against
release 1.3 the die loses 3.24 um of width and 2.16 um of height, 2.7% of
its area.

The macro arrangement keeps its data flow. Its bands and columns are
derived from the core (``flow/geometry.tcl``), and the macros are placed by
query on the new outline. The bank band keeps its height, so the whole loss
of height falls on the channel band to the south, whose height drops from
61.56 to 59.40 um, and each channel column narrows from 59.40 to 58.59 um.
The pins keep their edges, order and grouping. The DAC lanes keep their
pitch of 24 tracks and stay centred under their columns; lane 3 moves
3.24 um further west to clear the load port, whose pitch is also unchanged.
The tighter rows cost most in the channel columns. Each channel region has
6.2 to 6.7% fewer rows (channel 0 from 3,893 to 3,651 um2), and after the
placement repairs they are 69 to 76% full, against 61 to 66% in release
1.3. Setup repair after placement starts from -373 ps (release 1.3:
-328 ps) and rebuilds about 3,900 logic cones of the gain and FIR
arithmetic, so the repair logic of the routed layout is about 9,000 cells
against 1,400, most of it in the columns. The lane register rows are 72
to 79% full (release 1.3: 67 to 76%) with up to 26 hold buffers in a lane.
The bank band keeps its height and its width shrinks by only 3.24 um, so
the nets that fan out to all 16 banks need the same repair buffers as in
release 1.3 (711 against 713 um2 between the bank rows). The window
fan-out lies inside the columns and is part of their density.

The flow keeps its settings: placement density, repair margins and the
regions are unchanged, and every figure is held by the same checks. Four
things change where the layout of the new outline showed a cause. Spare
clusters take four rows where two do not fit, as in the 3.5 um of free
rows beside each descriptor memory. Each memory clock's own buffer chain
starts from the tree net that puts the memory inside the registers'
window (section 8.3). A gate whose first buffer drives leaves more than
70 um apart gets a twin of that buffer for the far leaves, and the
largest clock buffer is a BUFx24. Clock inverters are kept out of repair,
which had put one on a scan link.

11 Spare cells and metal-only changes
=====================================

The base layers carry spare cells, so that a logic change after the base
masks are cut needs only new metal. The spares stand in clusters, and as
single repeaters near registers, with inputs tied, outputs open and no scan
connection. The clusters are placed after the well taps and before global
placement, and the repeaters after detailed placement and before the clock
tree stage's legalization. All are fixed and marked ``dont_touch``, so that no repair, legalization or
tree step moves, resizes or removes them (``flow/spares.tcl``).

11.1 Cluster
------------

Each cluster holds the cells below, all in RVT for low leakage. The kit has
no multiplexer cell, so a multiplexer is made from an AOI22 and an inverter.

===========  =====  ===============================================================
Cell         Count  Use
===========  =====  ===============================================================
INVx2        2      Inversion, polarity fixes, the select of a multiplexer
INVx4        1      Inversion of a net with a larger load
NAND2x1      2      AND and OR terms, with inverters any two-input function
NOR2x1       2
AOI21x1      1      Three-input terms in one stage
OAI21x1      1
AOI22x1      1      Multiplexer, with an inverter on the select
OAI22x1      1
BUFx4f       2      Repeaters for a new wire, up to 94 um a stage
BUFx12f      1      Repeater for a long wire or the driver of a heavy net
DFFHQNx1     1      A new register, clock pin tied low until used
TIELOx1      1      Ties every spare input of the cluster
TIEHIx1      1      A constant 1 for a changed input
===========  =====  ===============================================================

A cluster is 17 cells and 1.954 um2. Its leakage is 1.5 nW at TT and 20 nW
at SS, 0.7 V, by the kit's Liberty. The spare register is not scanned, and
a change that uses it adds a sink to the clock tree, which its frozen
comparison must then list.

11.2 Spacing
------------

The reach of a cell is the Manhattan wire length at which its output slew
at SS, into a 0.6 fF pin on the flow's wire estimate (0.032 kohm and
0.173 fF per um), reaches the 90 ps limit. The weakest logic spare sets the
spacing.

============  =========
Cell          Reach
============  =========
OAI22x1       24 um
AOI22x1       26 um
NAND2x1       28 um
NOR2x1        30 um
INVx2         62 um
BUFx4f        94 um
BUFx12f       105 um
============  =========

No standard-cell site may be more than 24 um of wire from a cluster, and
2 um of that is kept for the cluster's own width. The sites within 22 um of
a point form a square turned by 45 degrees, and such squares tile the core
when the points stand on every other crossing of a 22 um grid. The clusters
therefore stand on that checkerboard from the core's corner. A point that
falls on a memory moves to the nearest free rows within 11 um, and is
dropped where there are none. Row sites that are still out of reach,
sampled every 2 um, get further clusters, each at the open site with the
most open sites around it, until none is left. The lane register rows at
the south edge are full, so their clusters stand in the rows just north of
them. The project's spare reach check holds every register of each layout
to 24 um from a cluster.

A register's own output reaches less than a spare's, because it already
drives its loads. An SDFHx1 with two loads reached 90.7 ps at 13.9 um of
new wire. Every register therefore also has a spare buffer within 12 um.
After detailed placement, each register without one within 11 um gets a
spare repeater, a BUFx4f and its tie, in the nearest free sites within
10 um (``flow/spare_repeaters.tcl``). In a full gap no free site is left.
Up to release 3.0, the 46 registers in the gap beside descriptor memory 0
were left 12 to 16 um from a spare buffer (run 30b). Before the clock tree
stage's last legalization, every register still without a buffer within
11 um therefore gets a repeater on the nearest sites within 9.5 um whether
or not a cell stands there, and legalization moves those cells aside.
After it, free sites serve any register that legalization moved beyond
11.5 um. The spare reach check reads the placed layout after this step
(``make check-spare-reach-placed``) as well as the routed one. The
placement stage itself is unchanged, because a reserve before its
legalization moved the registers, and the clock tree built on them routed
a trunk 150 um around the memory band. A change
that taps a register takes its first spare buffer within 12 um of it.

11.3 Count
----------

The release 3.2 layout has the spares below (run 32c,
``runs/run32_release.rst``). Releases 3.0 and 3.1 are given for comparison
(runs 30b and 31c).

=======================================  ===========  ===========  ===========
Item                                     Release 3.0  Release 3.1  Release 3.2
=======================================  ===========  ===========  ===========
Clusters on the checkerboard             49           49           49
Clusters for rows out of reach           28           28           28
Clusters of four rows                    1            1            1
Repeaters after detailed placement       143          143          149
Repeaters before the tree's              --           2            5
legalization
Spare cells                              1,595        1,599        1,617
Share of the placed cells                1.98%        1.99%        1.97%
Spare cell area                          173.4 um2    173.7 um2    175.1 um2
Farthest register from a cluster         21.9 um      21.9 um      21.9 um
Farthest register from a spare buffer    16.0 um      10.7 um      10.9 um
=======================================  ===========  ===========  ===========

The area goal keeps the 11,972 um2 of release 1.3, which counted 171.9 um2
of spares. Distances run between cell centres from release 2.0 on.

The clusters fall into the placement regions as listed below
(``make eco-spares``). Three kinds of region hold no cluster inside their
bounds. The lane register rows are two rows high and full, so their
clusters stand in the rows just north of them. The bank band region is a
strip 8.64 um wide in the middle of the band that holds the read data
registers, and the loader region lies under the load port pins. The
checkerboard points near them fall beside them, within 22 um of every
register inside. Every register there also has a spare buffer within
12 um. On the release 3.2 layout 5 repeaters are added before the tree's
legalization, for the 31 registers that had no spare buffer within 11 um.

==========================================  ===========  ===========
Region                                      Release 2.0  Release 3.2
==========================================  ===========  ===========
Channel 0 column and gap                    10           10
Channel 1 column and gap                    10           10
Channel 2 column and gap                    9            9
Channel 3 column and gap                    10           10
North strip, AHB slave and crossing         1            1
Outside the regions (spines, edge strips)   37           37
Lane register rows, bank band, loader       0            0
==========================================  ===========  ===========

11.4 Metal-only changes
-----------------------

A change is made on the routed base database by a script. It finds its
registers and nets by query, connects the nearest free spares of the kinds
that it needs, and buffers any new wire longer than a cell's reach with
spare buffers only. Only the touched nets are routed again. No cell is
added, moved, removed or resized, which the change's own sign-off holds
with the base database as its frozen start (``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``). The script stops when no
free spare of a needed kind is within reach, and reports the spares used
and left in each region.

The parts that every change shares are kept with the flow
(``eco/frame.tcl``): the query of free spares, the reach of each kind,
connections, chains of spare buffers from a net to a point, the routing of
the touched nets with no router violation allowed, and the report. A change
named NAME adds its script ``eco/NAME.tcl`` and its patches against the RTL
and the testbench, ``eco/NAME_*.patch``. ``make eco ECO_CHANGE=NAME`` then
rebuilds the base, refuses it unless its final DEF is the signed-off one,
and runs the change on a copy. ``make check-change`` runs the patched
bench's test of the change, which must fail on the base RTL and on the
base's routed netlist and pass on the changed netlist. ``make eco-spares``
runs the frame on the base with no change and lists the free spares.

The first such change was the lane mute of release 1.3 (section 3.4), made
with 18 spares and 40 nets routed again on the release 1.3 base. Release
2.0 has the mute in the RTL, and its base carries every spare free.

12 The 1.5 GHz speed grade
==========================

Release 3.0 adds a faster speed grade: the core clock at 1.5 GHz (666 ps,
the DAC sample clock at 6.0 GS/s), with the function, the 14-cycle trigger
latency, the outline, the pins and the pin order of release 2.1, so that the
chip can take it in place of 2.1. One layout serves both grades. It is
signed off under the limits of the 1.4 GHz part and under those of the
grade, which differ only in the core period and in the memory power of the
drop analysis, scaled by 1.5/1.4.

The SDC reads the core period from ``CORE_PERIOD_PS`` (714 when it is not
set). Each grade's sign-off configuration sets it in its modes
(``signoff/lysekil_awc.toml`` and ``signoff/lysekil_awc_1g5.toml``, both
with the shared ``signoff/lysekil_awc_common.toml``), and synthesis and the
layout flow are run at the grade's 666 ps. The bounds that count one core
period, on the crossings and from the reset pins, follow the period.

12.1 What does not move
-----------------------

- The port budgets are absolute: the trigger arrives 360 ps, the load port
  320 ps after the mean clock arrival, and the DAC lanes must be out 250 ps
  before the next one. At 666 ps the load port keeps 346 ps of the period
  for its own path, setup and uncertainty, 48 ps less than at 714 ps.
- Hold and the shift mode do not depend on the core period. Hold is held
  at +5 ps at every corner and mode, as before.
- A synchronizer's first stage has 48 ps less to resolve, which divides the
  MTBF by exp(48 ps / tau) and multiplies the sampling rate by 1.07
  (section 7.5). ``make mtbf`` is run at both periods.
- The latency stays 14 cycles on every channel and the bank read stays one
  cycle; the locked bench checks both.

12.2 Release 2.1 at 666 ps
--------------------------

Run 22a timed the release 2.1 layout (DEF 008e71ef...) under the grade's
configuration (``--only timing``; ``runs/run22_grade.rst``). Setup at SS
with the end-of-life derate misses by 29.4 ps, on 353 of the 25,066 ends
that sign-off counts. The own timing report on the same parasitics groups
its 25,269 ends by unit, as listed below.

==========  =========  =========  ===========  ========  ===========================
Group       Ends       At 714 ps  At 666 ps    Failing   Worst path at 666 ps
==========  =========  =========  ===========  ========  ===========================
ports       401        +18.6      -29.4        46        ``load_valid`` to
                                                         ``u_loader.beat_data_q``,
                                                         7 stages, 267 ps
gain        2,838      +28.4      -19.6        160       lane gain to gain
                                                         product, 20 stages
FIR         4,572      +30.8      -17.2        127       window to product,
                                                         19 stages, 594 ps
sequencer   10,680     +31.2      -16.8        19        ramp target to lane
                                                         gain, 21 stages
bank read   256        +39.6      -8.4         1         bank 11 to
                                                         ``read_data_q[161]``,
                                                         10 stages, 63 ps of skew
other       2,035      +62.6      +14.6        0         write data to bank 15
window      3,447      +76.7      +28.7        0
crossings   140        +124.9     +76.9        0
loader      233        +135.6     +87.6        0
transport   511        +162.0     +114.0       0
AHB         156        +2,328.6   +2,328.6     0
==========  =========  =========  ===========  ========  ===========================

12.3 Causes and fixes
---------------------

The load port. The beat registers took address and data only when
``load_valid`` and ``load_ready`` were both high. The path from the pin ran
through that AND, two buffers that share it out to the 76 address and
data registers, the AO222 that holds the register, and two hold buffers:
267 ps after a pin that arrives 320 ps after the mean clock. Fix, in the
RTL (``awc_loader``): the beat address and data registers take the pins
at every edge, and only ``beat_valid_q`` keeps the handshake. The write
register takes a beat only when ``beat_valid_q`` is set, and the bank write
follows it as before, so the banks see the same writes on the same edges
and no latency changes. The AND, the two buffers and the AO222 take 142 ps
of the path (31, 29, 30 and 52 ps); the hold buffers that the shorter path
needs at FF give some of it back. Estimated gain: at least 50 ps.

The write register keeps its enable because its outputs run across the
bank band to all 16 banks. A first layout with the write register also
following the pins at every edge read 1.6 mW more in those wires at 1.4 GHz
(run 22e), since the pins change at every edge of the workload.

The arithmetic (FIR, gain, sequencer). These paths are 19 to 25 stages of
594 to 610 ps. Synthesis times the whole netlist against the clock and,
where one path cannot reach it, relaxes the clock to that path's reach. At
714 ps the load port path missed by 245 ps on synthesis's own layout
estimate, so the release 2.1 netlist was built for about 960 ps and the
layout's repair made up the rest. With the port fixed, synthesis at 666 ps
aims at about 810 ps, set by the reset pin's path to ``load_ready``, and
every repair of the layout works to 666 ps. Estimated gain: 25 to 45 ps,
for about 2% more logic area. Where: synthesis and the repair target only.

The bank read. The worst path runs from the memory's clock (253 ps at SS
with the wider memory derate) through the three-level select to
``read_data_q``, with 63 ps between the memory's late clock and the
register's early one. The select and its wire are repaired with the rest.
A later clock on the read data registers, which the transport stage could
pay for, was held in reserve and was not needed (12.5).

Paths in reach. The window, transport, loader, crossing and AHB groups
pass with 28 ps or more at 666 ps and are not changed. The other group,
the loader's write data into the banks, keeps +14.6 ps, inside the flow's
margin, and is repaired with the rest.

12.4 Layout
-----------

The layout keeps the outline, the rows, the pins and the floorplan of
release 2.1. The changes below were judged on the routed estimate of the
flow and, where they moved a bound, on sign-off's own runs.

- Clock tree. The tree script, its layers and its settings stay as in
  release 2.1, except that the leaves are evened out into a window of
  24 ps (was 30 ps) and the memory chains aim 16 ps inside it (was 12 ps).
  With the old values the first 666 ps layout read 48.6 ps of skew over
  all sinks at SS, over the 45 ps goal. The late derate of 1.11 against
  the early 0.95 acts on the part that launch and capture do not share,
  125 to 144 ps past a channel's gate. The insertion delay is given below.
- Repair stages. Setup is repaired to 15 ps at placement and after the
  tree, and to 20 ps on the routed extraction, because the bank read paths
  read 5 to 6 ps less at sign-off than there. Slew is repaired on the
  routed extraction to 10% under its limit. It is not repaired on the
  global routes, whose estimate read setup 50 ps worse than the routed
  extraction: repair there added about 200 um2 of cells that routing did
  not need. Hold is repaired
  to 8 ps at both corners, and the routed repair pads no end that meets its
  margin (it had added 830 buffers for coupling). The scan inputs are
  repaired with 8 ps more, because the flow times them against the
  reference registers of the tree stage and sign-off against those of the
  routed tree.
- Clock slew. The step after global routing that sizes the driver of a
  clock net over the limit on the estimate now acts at 45 ps, and where
  the driver is already the largest buffer it moves the net's tree buffers
  that lie farther than 25 um toward the driver, to 25 um, and sizes them
  for their own longer nets. On run 22j two tree buffers 41 and 54 um from
  their BUFx24 leaf driver read 52.4 ps at their inputs on the extraction,
  where the estimate had read 45 ps. Since release 3.1 a buffer that a
  pull left far, because legalization put it back beyond a memory, is
  moved in the next round to the nearest ungated net of the same clock
  whose driver is at least 5 um nearer and whose arrival is within 5 ps of
  the old driver's.
- Late clock branches (release 3.1). Before the routed repair, on the
  routed extraction, every clock cell that serves only sinks later than
  42 ps after the earliest sink is swapped to its SLVT twin, which has the
  same footprint and pins, nearest the sinks first
  (``flow/clock_late_sinks.tcl``). On the 3.1 layout it swapped 11 cells
  and took the skew over all sinks from 45.9 to 41.9 ps.
- Threshold voltages. The repair's finishing step for near misses is left
  out: on the first 666 ps layout it took some 15,000 cells to SLVT, 36.6%
  of all cells, for under 3 ps of a global-route estimate. After the routed
  repair, on an extraction made for timing, a rule holds the SLVT share at
  27.5%: SLVT data cells with at least 30 ps of setup slack go to their LVT
  twin, the largest slack first, in batches of 200. Each cell's slack is
  read again before its batch. A batch that takes setup or hold under its
  margin is taken back and tried again in halves, and a single cell that
  fails keeps SLVT (``flow/threshold_recovery.tcl``). On the first 3.2
  layout the rule ended at the first failing batch, with 31.1% SLVT over
  the 28% bound.
- Memory clock gates and routed clock slew (release 3.2). The memory gates
  are held on free sites beside their pins (section 8.3). On the first 3.2
  layout the write gate of descriptor memory 0 shared the end cap's site
  and a 3.3 um row segment with the read gate, legalization put it 23 um
  away, and its clock pin read 50.6 ps. On the routed extraction a clock
  driver over 46 ps takes its SLVT twin or the next larger SLVT buffer
  (section 8.3). On the same layout one gated trunk net, routed 22 um
  longer than its global route, read 52.7 ps behind a BUFx12f that the
  estimate had put at 36.3 ps.
- Scan enable. Release 2.1 had 1,526 buffers and inverters on
  ``scan_en``, 165 um2, up to 35 deep, because a BUFx4 leaf drove 24 SE pins
  of about 1 fF each (115 ps of slew at SS on the placement estimate), and
  the slew and setup repairs then sized and rebuffered the tree. The
  designed network (``flow/scan_enable.tcl``) cuts the SE pins into leaves
  of at most 32 pins within 24 um, each driven by a BUFx10, the cheapest
  drive per fF among the buffers, with BUFx12f and BUFx16f levels above
  them that take eight each, up to one buffer behind the port buffer. From
  the placement's slew repair to the routed repair the network is held
  (``flow/scan_enable_lock.tcl``). The routed repair may then mend the
  leaves whose clock gates the tree stage moved away.

The mean arrival of ``clk_core`` at SS, midway between early and late as
the port budgets count it, rose from 340.1 ps in release 2.1 to 370.6 ps in
release 3.0 (sign-off clock check of runs 21a and 30b). Every sink moved by
about the same amount, and the mean rose by about 9% at each corner
(22.5 ps at TT, 17.2 ps at FF). The root is not the cause: both layouts
drive the tree through the same two root buffers, and 3.0 has less root
wire. The paths have more stages. From the same script the tree builder
made two more levels above the ungated leaves, and the leaf balance put a
BUFx2 ahead of 301 leaves, where 2.1 has none. A register sees 11.48 cells
from the pin on average in 3.0 and 9.94 in 2.1 (own clock layer reports of
runs 21a and 30b). A trace of every register's clock path on the 3.0
layout with the SS parasitics of run 30b (``tests/clock_stages.tcl``,
``runs/release30/clock_stages.rpt``), which gives the same register
arrivals as the end-of-life report, puts 10.6 ps of the 30.5 ps rise on
the balance buffers and the rest on the deeper tree. The balance buffers
also set the late end: 363 of the 390 registers at 420 ps or later sit
behind one. The clock slew step changed two nets that carry 936 of the
11,128 registers, too few to move the mean by more than 3 ps, and the
memory target moves only the memory chains, which the mean does not count.
The records do not show why the builder made two more levels, because the
tree stage log of release 2.1 was not kept, and neither the cell count
(80,499 against 82,062) nor the clock wire (30,744 against 31,215 um)
points to a cause.

The table below sets the two releases side by side at SS.

==========================================  =================  =================  ==========================================
Figure                                      2.1                3.0                Read from
==========================================  =================  =================  ==========================================
Mean arrival, midway early and late         340.1 ps           370.6 ps           sign-off clock check, runs 21a and 30b
Registers, late, min, mean and max          350.2, 372.6,      386.2, 405.6,      end-of-life SS report of each release
                                            397.0 ps           430.4 ps
Latest register in the core period          56% of 714 ps      65% of 666 ps      the same
Root buffers and root wire                  BUFx4, BUFx12f,    BUFx4, BUFx12f,    own clock layer report, runs 21a and 30b
                                            85.3 um            76.1 um
Cells from the pin to a register, mean      9.94               11.48              the same
Builder levels above the ungated leaves     8                  10                 the same
Balance buffers, registers behind one       none               301, 4,948         the same, and the trace
Balance buffers' share of the mean          none               10.6 ps            trace on run 30b's parasitics
Port register farthest from the mean        -12.0 ps           -16.3 ps           sign-off clock check, runs 21a and 30b
==========================================  =================  =================  ==========================================

The later tree costs little inside the block, because the port budgets
count from the mean and move with it. The farthest port register stays
inside the 33.3 ps that sign-off allows at 666 ps, the skew over all sinks
fell from 46.8 to 44.2 ps, and the clock network draws 6.40 mW at the
workload (6.38 mW in 2.1). The parent must bring its registers to a clock
pin that is 30.5 ps later at SS, and the Liberty views carry the later
clock in their arcs. The fabric tree is delayed at its root to meet the
core mean, so it now takes 7 delay buffers (6 in 2.1), and its mean moved
from 361.4 to 373.7 ps.

12.5 Result
-----------

The layout of release 3.0 has the DEF SHA-256 7a508a8a... The figures
below come from its release call, run 30b (``runs/run30_release.rst``),
under each grade's configuration, and are set against release 2.1 (run
21a).

===========================================  =================  =================  =================
Figure                                       2.1                3.0 at 1.4 GHz     3.0 at 1.5 GHz
===========================================  =================  =================  =================
Setup slack, ``func``, SS, end-of-life       +18.6 ps           +78.0 ps           +30.0 ps
Hold slack, worst corner and mode            +6.9 ps            +6.8 ps            +6.8 ps
Power at the workload, TT                    89.27 mW           90.03 mW           95.80 mW
Standard cell area, spares included          11,914 um2         11,834 um2         11,834 um2
Cells as placed                              82,062             80,499             80,499
Synthesized cells                            56,119             57,607             57,607
Sign-off clock skew                          42.5 ps            40.2 ps            40.2 ps
Own skew over all sinks, ``clk_core``, SS    46.8 ps            44.2 ps            44.2 ps
Mean arrival of ``clk_core``, SS             340.1 ps           370.6 ps           370.6 ps
Synchronizer MTBF, SS, tau x 1.11            2.1e8 years        2.1e8 years        6.0e6 years
===========================================  =================  =================  =================

The cell area bound of both configurations is the grade's 12,330 um2, and
the power bound at 1.4 GHz is 93 mW (design review, W1). The first 666 ps
layout read 12,542 um2 and 92.8 mW at 1.4 GHz (run 22b); the released one
stays under 2.1's bounds of 11,972 um2 and 91 mW as well. The grade costs
5.8 mW at 1.5 GHz, of which 4.0 mW is the memory power that the limits
scale with the clock. The worst group at 666 ps is the gain product, at
+30.0 ps, with the bank read at +32.8 ps (``runs/release30/1g5/SS_func.rpt``).
