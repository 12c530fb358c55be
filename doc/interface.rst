.. ==========================================================================
.. interface.rst
.. Lysekil-AWC ports, registers and ordering rules
.. ==========================================================================

==================================
Lysekil-AWC: ports and registers
==================================

1 Ports
=======

The ports of ``lysekil_awc`` are listed below. Budgets are held for ports
driven by ``BUFx4_ASAP7_75t_R``, with 5 fF on the south edge and 10 fF on the
north edge, and count from the mean clock arrival at the registers.

=========================  =====  ======  ==========  ==================  ============================================
Port                       Dir    Edge    Clock       Budget              Function
=========================  =====  ======  ==========  ==================  ============================================
``clk_core``               in     north               714 ps period       Core clock, DAC sample clock / 4
``clk_fabric``             in     north               2,857 ps period     AHB clock, unrelated to ``clk_core``
``rst_core_n``             in     north   async                           Core reset, active low
``rst_fabric_n``           in     north   async                           Fabric reset, active low
``trigger``                in     north   clk_core    input 360 ps        Shared trigger, rising event
``dac0_data[31:0]``        out    south   clk_core    output 250 ps       Lane 0, sample k in bits 8k+7:8k
``dac1_data[31:0]``        out    south   clk_core    output 250 ps       Lane 1
``dac2_data[31:0]``        out    south   clk_core    output 250 ps       Lane 2
``dac3_data[31:0]``        out    south   clk_core    output 250 ps       Lane 3
``load_valid``             in     south   clk_core    input 320 ps        Load beat valid
``load_addr[11:0]``        in     south   clk_core    input 320 ps        Bank in 11:8, word in 7:0
``load_data[63:0]``        in     south   clk_core    input 320 ps        Word of 8 samples
``load_ready``             out    south   clk_core    output 320 ps       Load beat ready
``ahb_hsel``               in     north   clk_fabric  input 1,430 ps      AHB-Lite slave select
``ahb_haddr[13:0]``        in     north   clk_fabric  input 1,430 ps      Byte address
``ahb_htrans[1:0]``        in     north   clk_fabric  input 1,430 ps      Transfer type
``ahb_hwrite``             in     north   clk_fabric  input 1,430 ps      Write
``ahb_hsize[2:0]``         in     north   clk_fabric  input 1,430 ps      Transfer size
``ahb_hwdata[31:0]``       in     north   clk_fabric  input 1,430 ps      Write data
``ahb_hready``             in     north   clk_fabric  input 1,430 ps      Bus ready
``ahb_hreadyout``          out    north   clk_fabric  output 1,430 ps     Slave ready
``ahb_hresp``              out    north   clk_fabric  output 1,430 ps     Slave response, 1 is ERROR
``ahb_hrdata[31:0]``       out    north   clk_fabric  output 1,430 ps     Read data
``irq``                    out    north   clk_fabric  output 1,430 ps     Interrupt, level, active high
``scan_en``                in     north   both        4.0 ns in shift     Scan shift enable
``test_mode``              in     north   static                          Reset bypass for test
``scan_in[7:0]``           in     north   both        4.0 ns in shift     Chain inputs
``scan_out[7:0]``          out    north   both        4.0 ns in shift     Chain outputs
=========================  =====  ======  ==========  ==================  ============================================

In functional operation ``scan_en`` and ``test_mode`` are 0. The RTL ties
``scan_out`` low, and the chains are stitched after placement.

1.1 Lanes after an underrun
---------------------------

From release 1.3 a lane holds 0 while its channel's underrun flag is set. The
flag is set at the core edge E at which the window loads a group from a FIFO
that holds fewer than 4 samples, and the lane is 0 from the output of edge
E + 1 until the next arm of the channel, or a core reset, clears the flag.
Groups still in the pipeline at E are not played, and a stop does not end the
mute. STATUS, IRQ_STATUS and ``irq`` report the underrun as before. Release
1.2 played the rest of the program with codes that were not specified
(specification, section 3.4). Release 1.3 added the mute by a metal-only
change, and from release 2.0 the RTL carries it, with the same behaviour.

2 AHB-Lite transfers
====================

The slave takes a transfer in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1. Only 32-bit transfers
(``ahb_hsize`` = 2) at word-aligned addresses are legal. Any other size, an
unaligned address, an unmapped address, a write to a read-only register and
the cases marked ERROR below end with the two-cycle ERROR response
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high). IDLE and BUSY
transfers get a zero-wait OKAY.

CSR reads and writes and descriptor writes complete with no wait state,
except COMMAND writes, which take at least one. Arm and stop commands,
descriptor reads and tap reads and writes need the crossing and insert wait
states until its transaction completes. Such an access waits first for the
STATUS transaction in flight, so it takes at most 24 ``clk_fabric`` cycles
at the rated clocks. When the crossing is not ready (either domain
in reset, or the reset exchange not finished) such an access ends with ERROR.

3 Register map
==============

The address map is listed below. Channel c is 0 to 3.

===================================  ======================  ==================================
Address                              Region                  Access
===================================  ======================  ==================================
0x0000 to 0x00FF                     Global registers        Section 3.1
0x0100 + 0x20 * c                    Channel registers       Section 3.2
0x2000 + 0x200 * c + 8 * w + 4 * h   Descriptor w, half h    Read via crossing, write direct
0x3000 + 0x400 * c + 8 * p + 4 * h   Tap word p, half h      Read and write via crossing
===================================  ======================  ==================================

Half 0 is bits 31:0 and half 1 is bits 63:32. Every other address is
unmapped. Reserved bits read 0, and writes to them are ignored.

3.1 Global registers
--------------------

The global registers are listed below.

=======  ==============  ======  =========================================================
Offset   Name            Access  Fields
=======  ==============  ======  =========================================================
0x000    ID              RO      0x4157_4300 + ``FIR_TAPS``
0x004    IRQ_STATUS      RW1C    [3:0] done, [7:4] conflict, [11:8] underrun
0x008    IRQ_ENABLE      RW      [11:0] enables of the IRQ_STATUS bits
0x00C    CONFLICT_COUNT  RO      [15:0] conflict counter of the latest snapshot
0x010    XING_STATUS     RO      [0] crossing ready
=======  ==============  ======  =========================================================

``irq`` is the registered OR of IRQ_STATUS AND IRQ_ENABLE. A conflict or
underrun bit of IRQ_STATUS is set by a snapshot in which the channel's flag is
1 while the previous snapshot had it at 0. After a fabric reset, the cleared
held status counts as the previous snapshot. A done bit is set as section 7.4
of the specification gives. A set event and a W1C write to the same bit in one
cycle leave the bit set.

3.2 Channel registers
---------------------

The registers of channel c are listed below.

=======  ========  ======  ==========================================================
Offset   Name      Access  Fields
=======  ========  ======  ==========================================================
0x00     CTRL      RW      [5:0] seg_last
0x04     COMMAND   WO      [0] arm, [1] stop; reads 0
0x08     STATUS    RO      [0] busy, [3:1] state code, [4] conflict, [5] underrun
=======  ========  ======  ==========================================================

A COMMAND write with bit 1 set is a stop, and bit 0 is then ignored. A write
with only bit 0 set is an arm. An arm ends with ERROR if the channel is busy
in the first cycle of its data phase. A write with bits 1:0 at 0 does
nothing. STATUS fields other than busy come from the latest
snapshot.

4 Where requests meet
=====================

The outcome wherever two requests can meet on one address or resource is
given below.

=================================================  ==========================================================
Case                                               Outcome
=================================================  ==========================================================
Descriptor or tap access to a busy channel         ERROR; no memory is touched
Arm of a busy channel                              ERROR
Descriptor write in the cycles around an arm       Before the arm's data phase it lands; after it, ERROR
Sequencer read against AHB descriptor or tap read  Impossible, reads of a busy channel get ERROR
Two channels on one bank, different words          Lower channel wins; loser gets its word, flag and counter
Two channels on one bank, same word                Shared read, no conflict
Load beat against arm                              Beat at the arm edge + 1 is written; channel waits
Load beat while any channel is active              ``load_ready`` is 0; no beat is taken
Stop against the natural end of a program          Both end in IDLE; done is set once
Trigger event while ARMING                         Ignored
W1C write against a set event on IRQ_STATUS        Bit stays set
Core reset with a crossing access pending          ERROR, or OKAY if its reply reaches the fabric up to 3
                                                   ``clk_fabric`` edges after the fall; not replayed
Load beat in the 2 edges after a core reset falls  Taken if ``load_ready`` is 1 there, then written once
Load beat at a later edge of a core reset          Not taken, ``load_ready`` is 0; the word is unchanged
Fabric reset with a transaction in the core        Its reply is discarded; it is not replayed
Load beat offered during a fabric reset alone      Written if taken, at an edge with ``load_ready`` at 1
Both resets together                               As each alone; the crossing is ready after both end
Access in the first cycle after a reset ends       CSR access served; crossing access ERROR until ready
Load beat in the first cycle after a core reset    Not taken before ``load_ready`` is 1; then written once
Load beat in the first cycle after a fabric reset  Written if taken, at an edge with ``load_ready`` at 1
=================================================  ==========================================================
