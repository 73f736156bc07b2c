Interface
=========

The block decodes the CABAC slice data of four H.264 channels (High profile, 4:2:0, 8-bit samples,
progressive frames without MBAFF). Each channel is a thread. Slice data enters on one AXI4-Stream
port, every decoded syntax element leaves on one 64-bit valid/ready link, and firmware on the
fabric side controls the threads over AHB-Lite. The number of threads is the parameter
``NUM_THREADS`` (default 4).

Ports
-----

=====================  ======  =====  =====  ============================================
signal                 dir     clock  edge   function
=====================  ======  =====  =====  ============================================
clk                    in             south  core clock, 120 MHz
rst_n                  in             south  core reset, active low, asynchronous assertion
hclk                   in             south  fabric clock, 75 MHz, asynchronous to clk
hresetn                in             south  fabric reset, active low, asynchronous assertion
s_axis_tdata[31:0]     in      clk    west   slice data, first byte in bits 31:24
s_axis_tkeep[3:0]      in      clk    west   valid bytes, bit 3 for bits 31:24
s_axis_tid[2:0]        in      clk    west   thread of the word
s_axis_tlast           in      clk    west   last word of a slice
s_axis_tvalid          in      clk    west   word valid
s_axis_tready          out     clk    west   word accepted when high with tvalid
s_axis_room[3:0]       out     clk    west   thread buffer can take a burst of 16 words
se_data[63:0]          out     clk    north  syntax element word
se_valid               out     clk    north  word valid
se_ready               in      clk    north  word taken when high with se_valid
ahb_hsel               in      hclk   east   AHB-Lite slave select
ahb_haddr[15:0]        in      hclk   east   byte address
ahb_htrans[1:0]        in      hclk   east   transfer type
ahb_hwrite             in      hclk   east   write
ahb_hsize[2:0]         in      hclk   east   transfer size, only 2 (word) is legal
ahb_hwdata[31:0]       in      hclk   east   write data
ahb_hready             in      hclk   east   previous transfer done
ahb_hrdata[31:0]       out     hclk   east   read data
ahb_hreadyout          out     hclk   east   transfer done
ahb_hresp              out     hclk   east   error response
ahb_irq                out     hclk   east   interrupt, active high, level
scan_en                in             south  scan shift enable
test_mode              in             south  test mode, bypasses reset synchronizers
scan_in[7:0]           in             south  scan chain inputs
scan_out[7:0]          out            south  scan chain outputs (low until scan insertion)
=====================  ======  =====  =====  ============================================

Slice data stream
-----------------

Every word carries the thread in ``s_axis_tid``. Words of different threads may interleave freely.
A slice is the slice data of one slice from the first byte after ``cabac_alignment_one_bit`` to
its last byte, emulation prevention bytes already removed. ``s_axis_tkeep`` is 4'b1111 on every
word except the last word of a slice (``s_axis_tlast`` high), where it is 4'b1000, 4'b1100,
4'b1110 or 4'b1111. A slice may end in ``cabac_zero_words``. The stream of a thread is a sequence
of slices, and slices of one thread may be sent before the earlier ones are decoded.

A word whose ``s_axis_tid`` names no thread (4 or more) is accepted and dropped, and sets
``BAD_TID`` in ``IRQ_STATUS``.

Each thread has a buffer of 512 words and a queue of four slice-end records. The output
``s_axis_room[t]`` is registered. It is high when thread t can take one more burst: its buffer
has 16 free words beyond every word of t accepted so far, and its queue has a free record for the
burst's ``tlast``. It is computed from the state one clock edge earlier with one word and one
record of margin: it is high in a cycle when, at the edge before the one that began the cycle, at
least 17 words and at least two records were free beyond every word of t accepted until then. A
buffer word is free again once the thread has read it, and a record once the thread has returned
to idle from the slice that it ends. The DMA follows this rule:

* a burst is 1 to 16 words of one thread, and only its last word may carry ``s_axis_tlast``;
* a burst for thread t may start in a cycle in which ``s_axis_room[t]`` is high, and only if no
  earlier burst of t is in progress;
* a burst is in progress from the cycle in which its first word is presented up to the edge at
  which its last word is accepted, so one sample of the flag allows one burst, and the next burst
  may start in the cycle that this edge begins. The flag in that cycle does not yet count the
  burst's last word, which the margin covers.

Under this rule ``s_axis_tready`` never falls because of a full buffer or a full queue, whether
or not the thread is decoding. A thread that is idle or stopped keeps its words and records, and
its flag stays low until it frees them, while the other threads go on. Every word is first taken
into an input register and written into its buffer from there. ``s_axis_tready`` falls only when
the word in that register cannot be written, which needs a broken rule: the word found its buffer
full, or it is a ``tlast`` word and the slice-end queue of its thread is full. The word after it
then waits until the registered word is written. ``s_axis_tready`` stays low while the core is in
reset. A word, once presented, is never withdrawn, so a word that waits blocks every thread.

Syntax element link
-------------------

Every word that the block sends on ``se_data`` is one decoded syntax element of one thread.
Within one thread the words appear in the order of the slice data syntax (H.264, clause 7.3.4 and
7.3.5). Words of different threads interleave in decoding order. A word is transferred in every
cycle in which ``se_valid`` and ``se_ready`` are both high, ``se_valid`` stays high and
``se_data`` stable until the transfer, and ``se_ready`` may be held low for any time.

==========  ============================================================
bits        field
==========  ============================================================
63:61       thread
60:56       element code, table below
55:32       index, per element
31:0        value, two's complement
==========  ============================================================

====  ==============================  ==========================================================
code  element                         index
====  ==============================  ==========================================================
1     mb_skip_flag                    CurrMbAddr
2     mb_type                         CurrMbAddr
3     sub_mb_type                     mbPartIdx
4     transform_size_8x8_flag         CurrMbAddr
5     coded_block_pattern             CurrMbAddr
6     mb_qp_delta                     CurrMbAddr
7     prev_intra4x4_pred_mode_flag    luma4x4BlkIdx
8     rem_intra4x4_pred_mode          luma4x4BlkIdx
9     prev_intra8x8_pred_mode_flag    luma8x8BlkIdx
10    rem_intra8x8_pred_mode          luma8x8BlkIdx
11    intra_chroma_pred_mode          CurrMbAddr
12    ref_idx_l0                      mbPartIdx
13    ref_idx_l1                      mbPartIdx
14    mvd_l0                          mbPartIdx * 8 + subMbPartIdx * 2 + compIdx
15    mvd_l1                          mbPartIdx * 8 + subMbPartIdx * 2 + compIdx
16    coded_block_flag                ctxBlockCat * 256 + block
17    coefficient level               ctxBlockCat * 65536 + block * 256 + coefficient
18    pcm_sample_luma                 sample number, 0 to 255
19    pcm_sample_chroma               sample number, 0 to 127 (Cb first)
20    end_of_slice_flag               CurrMbAddr
30    error stop                      CurrMbAddr
====  ==============================  ==========================================================

Values are the syntax element values of the standard. ``mb_type`` is numbered as in the
standard's table for the slice type (an intra macroblock in a P slice is 5 plus its I-slice value,
in a B slice 23 plus it). ``coded_block_pattern`` is 0 to 47, ``mb_qp_delta`` and the ``mvd``
values are signed. For the error stop the value is the error code.

For residual blocks, ``block`` is 0 for the Intra16x16 DC block (ctxBlockCat 0),
luma4x4BlkIdx for ctxBlockCat 1 and 2, iCbCr for chroma DC (3), iCbCr * 4 + chroma4x4BlkIdx for
chroma AC (4) and luma8x8BlkIdx for 8x8 blocks (5). ``coded_block_flag`` is sent only where the
slice data carries it, so never for ctxBlockCat 5. One coefficient word is sent for every
non-zero coefficient, carrying its signed level (``coeff_abs_level_minus1`` plus 1, negated when
``coeff_sign_flag`` is 1). ``coefficient`` is the position i in the block's coefficient list as
in clause 7.3.5.3.3 (0 to 14 for AC blocks, 0 to 3 for chroma DC, 0 to 63 for 8x8 blocks).
Coefficient words of one block follow the decoding order, from the last significant coefficient
down to the first. Significance flags are not sent.

Every decoded element is sent, and no inferred one. ``end_of_slice_flag`` is sent after every
macroblock, skipped ones too. I_PCM sample words follow the ``mb_type`` word.

Firmware interface
------------------

All accesses are 32-bit (``ahb_hsize`` = 2) and word aligned. Another size, or an address that
is not listed, gets an ERROR response and changes nothing. ERROR is the standard two-cycle
response. Fabric registers answer with no wait state. Core registers and the initialization
table are reached through a request/acknowledge crossing into the core clock domain, and an
access to them holds ``ahb_hreadyout`` low until the core has answered, usually 8 to 12 hclk
cycles, and longer while a table access waits. An access that arrives while the crossing is still
finishing the previous one waits for it. While the core is in reset, or the crossing is not yet
idle after either reset, every access to core registers or the table gets ERROR.

Fabric registers
~~~~~~~~~~~~~~~~

=======  ============  ====  ===================================================
address  name          type  content
=======  ============  ====  ===================================================
0x0000   ID            RO    0x43414202 in the tapeout outline from release 1.3,
                             0x43414201 in the base outline and in releases 1.0
                             to 1.2
0x0004   FABRIC_STAT   RO    bit 0: core ready, a core access would be forwarded
0x0008   SCRATCH       RW    32 bits, cleared by hresetn only
=======  ============  ====  ===================================================

Core registers
~~~~~~~~~~~~~~

================  ============  ====  ==================================================================
address           name          type  content
================  ============  ====  ==================================================================
0x0100            IRQ_STATUS    W1C   bit t: slice done on thread t; bit 8 + t: error stop on thread t;
                                      bit 16: BAD_TID; a write clears the bits written 1 and leaves the
                                      others; an event in the ``clk`` cycle of the write sets its bit
                                      again and wins, so seen from the bus either order can result
0x0104            IRQ_ENABLE    RW    same bits; ``ahb_irq`` is high while any enabled status bit is set,
                                      and follows a change of either register at the third ``hclk``
                                      edge after the next ``clk`` edge (the fourth after a late
                                      resolution)
0x0108            TABLE_VALID   RW    bit 0: the initialization table is loaded; cleared by ``rst_n``
0x0200 + 32 t     PARAM0        RW    1:0 slice_type (0 P, 1 B, 2 I); 3:2 cabac_init_idc;
                                      9:4 SliceQPY (0 to 51); 14:10 num_ref_idx_l0_active_minus1;
                                      19:15 num_ref_idx_l1_active_minus1; 20 transform_8x8_mode_flag;
                                      21 direct_8x8_inference_flag
0x0204 + 32 t     PARAM1        RW    13:0 first_mb_in_slice
0x0208 + 32 t     PARAM2        RW    7:0 PicWidthInMbs (1 to 128); 29:16 PicSizeInMbs
0x020C + 32 t     COMMAND       WO    1: start; 2: abort; other values below; reads return 0
0x0210 + 32 t     STATUS        RO    2:0 state; 7:4 error code; 29:16 CurrMbAddr, the sequencer's
                                      macroblock address: loaded with first_mb_in_slice at the end of
                                      the select cycle of the engine initialization in state 2, then
                                      with the macroblock decoded, and held otherwise (0 after
                                      ``rst_n``), so in state 1 and in state 2 up to that cycle it
                                      shows the previous slice's; in state 5 the index of the
                                      error-stop word
0x1000 to 0x1FFF  TABLE         RW    initialization table, below
================  ============  ====  ==================================================================

The thread blocks at 0x0200 + 32 t exist for t from 0 to ``NUM_THREADS`` - 1; an address in a
higher block is answered with ERROR, as an unlisted address is.

Bits that no field lists read 0, and writes to them are ignored, in every register with two
exceptions. ``IRQ_ENABLE`` stores bits 16:0 as written, so the bits of threads that do not exist
(7:4 and 15:12 at four threads) read back as written. They enable nothing, because the matching
status bits are never set. In the tapeout outline ``COMMAND`` refuses a value with any bit above
bit 1 set, as follows.

A write of ``COMMAND`` takes exactly one of the values 1 and 2 in the tapeout outline from release
1.1. Any other value (0, 3, or any value with a bit above bit 1 set) is answered with ERROR and
changes nothing in any thread. In the base outline of release 1.0 a value with bit 1 set is an
abort answered with OKAY, one with bit 0 set and bit 1 clear is a start, answered as a start
with the value 1 would be, and 0 does nothing and is answered with OKAY. In both, ``COMMAND``
reads return 0 with OKAY, and only 32-bit word accesses reach it, as for every register.
Releases 1.1 and 1.2 of the tapeout outline read the same ``ID`` as the base outline, so firmware
that must run on them and on the base outline writes only 1 and 2. From release 1.3 the tapeout
outline reads its own ``ID``, and firmware can tell it apart by that value.

PARAM0 to PARAM2 may be written at any time. A start copies them into the thread, so the next
slice's parameters can be written while a slice decodes.

Thread states: 0 idle, 1 context initialization, 2 decoding, 3 skip to slice end, 4 abort,
5 error stop.

A start in state 0 begins a slice: the thread initializes its contexts (state 1), initializes the
arithmetic decoder from the first nine bits of its buffered data and decodes (state 2). When
``end_of_slice_flag`` is 1 the thread discards the rest of the slice up to its slice-end record
(state 3), sets its slice-done bit and returns to idle.

A start is taken only in state 0 and only while ``TABLE_VALID`` is 1. Any other start is answered
with ERROR and changes nothing. Firmware loads the table, then writes 1 to ``TABLE_VALID``. A core
reset clears the flag, because a reset that falls while the table is read can disturb a stored
word, so firmware loads the whole table again after every core reset.

An abort in states 1 to 3 or 5 discards the thread's buffered data up to and including the word of
the slice-end record of the slice in progress (state 4) and returns to idle without setting a
status bit. An abort in state 0 or 4 is ignored and answered with OKAY. The slice-end record of a
slice stays in the queue until the thread leaves state 3 or 4, so an error stop keeps it and the
abort after it removes exactly that slice, and an abort that follows the return to idle removes
nothing.

In states 3 and 4 the thread reads away the words of its slice as they arrive, up to and
including the word of the slice-end record, so the rest of a slice that is longer than the buffer
can still be sent. The thread stays in state 3 or 4 until that record has arrived, and returns to
idle after it. Words sent after the record belong to the next slice and are kept. In state 5 the
thread reads nothing, and its buffer may fill until the abort.

An abort in the cycle in which the slice-end record arrives in state 3 wins: the thread goes to
state 4, removes the slice there and sets no done bit. A start in state 3 is answered with ERROR.
Seen from the bus, an abort and the record may meet in either order; the slice is removed exactly
once, and its done bit is set only if the record came first.

Error codes: 1, a bit was consumed beyond the slice's last valid byte; 2, the macroblock address
would pass PicSizeInMbs. On an error the thread sends one error-stop word, sets its error bit and
stops in state 5 until an abort. The code stays in STATUS until the next start, after an abort too.
A start in state 5 is answered with ERROR. For code 1 the element whose bin needed the missing bit
sends no word. For code 2 the error-stop word takes the place of the ``end_of_slice_flag`` word
(value 0) of macroblock PicSizeInMbs - 1.

Initialization table
~~~~~~~~~~~~~~~~~~~~

The table holds 512 words of 64 bits, word ctxIdx for context ctxIdx. Bits 16k+15 to 16k hold
lane k: m in the upper byte and n in the lower byte, both signed. Lane 0 serves I slices, lanes
1 to 3 serve cabac_init_idc 0 to 2. Byte address 0x1000 + 8 ctxIdx reaches bits 31:0 (lanes 0
and 1), 0x1004 + 8 ctxIdx bits 63:32 (lanes 2 and 3). Context initialization has priority over
firmware on the table's single port, so a table access waits while any thread initializes.
Contexts 0 to 459 are initialized. The table must not be written while a thread initializes
from it; the words read are then undefined.

Context initialization follows clause 9.3.1.1: preCtxState = Clip3(1, 126, ((m * SliceQPY) >> 4)
+ n), then pStateIdx = 63 - preCtxState and valMPS = 0 for preCtxState up to 63, else
pStateIdx = preCtxState - 64 and valMPS = 1.

Resets
------

Each clock has its own reset input, ``rst_n`` for ``clk`` and ``hresetn`` for ``hclk``. Each
reset may be asserted alone, for any time and at any moment, and the other domain keeps running.

``rst_n`` is asserted asynchronously and released through two flip-flops in the core domain, so
the core logic leaves reset at the second rising edge of ``clk`` after the input rises.
``hresetn`` is asserted asynchronously and must be released synchronously to ``hclk``, as
AHB-Lite requires of its reset (AMBA 3 AHB-Lite Protocol Specification, clock and reset). It
clears the AHB slave directly, so the slave takes the address phase at the first rising edge of
``hclk`` after the release. The recovery and removal times of that release are part of the AHB
input budget.

Each half of the crossing is cleared asynchronously only by the reset of its own domain; the
fabric half is released two ``hclk`` edges after ``hresetn``. The reset of the other domain reaches
a half only as a level through a synchronizer and acts at its clock edges. After ``hresetn`` the
fabric half holds its link low until the core half has seen it low and dropped any access in
progress. After ``rst_n`` the fabric half sees the core half unarmed, drops its request and
answers the AHB access in progress with ERROR. In the tapeout outline from release 1.3 the core
half then arms again only after the fabric half has seen it unarmed, so it never takes a request
that the fabric half started before that (Specification, Clocks, resets and test). No register
of one domain is cleared asynchronously by the reset of the other. In test mode (``test_mode``
high) the ``rst_n`` synchronizer and that of the fabric half are bypassed and both resets follow
their inputs.

=================  =====================================================  =====================================================
reset              clears                                                 keeps
=================  =====================================================  =====================================================
``rst_n`` alone    every thread (state, window, buffer pointers,          the fabric registers (``SCRATCH`` included); the
                   slice-end queues), the stream input register, the      initialization table keeps its contents, but
                   output FIFO, every core register (each set to 0,       ``TABLE_VALID`` is cleared and the table must be
                   ``TABLE_VALID`` included) and the core half of the     loaded again
                   crossing; the fabric half drops its request at an
                   ``hclk`` edge
``hresetn`` alone  the AHB slave (``SCRATCH``, transfer state, interrupt  every thread and its buffered slice data, the output
                   synchronizer) and the fabric half of the crossing;     FIFO, every core register and the initialization
                   the core half drops its access at a ``clk`` edge       table
=================  =====================================================  =====================================================

The table below gives, for each port, the first rising edge of its own clock, counted from the
rise of the reset input, at which the port takes a transfer. The counts hold when the input rises
outside the recovery and removal window of a clock edge; otherwise the count can be one higher.
Where both clocks take part, the count depends on their phase and the table gives its range.
The counts are those of functional mode; in test mode they do not apply and are not specified.

======================================  ===========================================  ==========================================
port                                    after ``rst_n`` alone                        after ``hresetn`` alone
======================================  ===========================================  ==========================================
``s_axis`` (``clk``)                    ``s_axis_tready`` and ``s_axis_room`` are    not affected
                                        low from the assertion; ``s_axis_room`` is
                                        valid from edge 3, and the first word is
                                        taken at edge 4
``se`` (``clk``)                        ``se_valid`` falls at the assertion, and a   not affected
                                        word that was offered is dropped; the
                                        output FIFO takes words from edge 3, and
                                        ``se_valid`` stays low until a started
                                        thread sends one
AHB fabric registers (``hclk``)         not affected, no wait states throughout      the first address phase is taken at edge
                                                                                     1, the first edge after the release
AHB core registers, table (``hclk``)    ERROR from the assertion; the first          ERROR until then; the first address phase
                                        address phase answered OKAY is at edge 6,    answered OKAY is at edge 10
                                        7 or 8
======================================  ===========================================  ==========================================

In the tapeout outline from release 1.3 the core half also waits after a short ``rst_n`` pulse
until the fabric half has seen it unarmed. The first core address phase answered OKAY is then at
the later of the count above and ``hclk`` edge 8 or 9 counted from the fall of ``rst_n`` (93.3 to
120 ns after it), so it can be edge 9 counted from the rise. Edge 9 comes when the core half's
``unarmed`` sample and the fabric half's ``armed`` sample together take more than the 1.67 ns
that 2 Th - 3 Tc leaves, which these asynchronous paths do not bound. After a pulse of 40 ns or
more the core half starts to sample again only after the fabric half has seen it unarmed, and
only the count from the rise applies. Firmware polls ``FABRIC_STAT`` in any case.

``FABRIC_STAT`` bit 0 reads 1 in an address phase in which a core access would be forwarded and
the crossing is idle, so firmware polls it before its first core access after either reset. After
the fall of ``rst_n`` it still reads 1 up to the third ``hclk`` edge (the fourth after a late
resolution), although every core access after the fall is answered with ERROR. ``ahb_irq`` is low
during ``hresetn`` and up to edge 2, and follows the interrupt state of the core again from edge
3. After ``rst_n`` the core has no pending interrupt, and ``ahb_irq`` falls within three ``hclk``
edges of the fall of ``rst_n``.

Core accesses at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core register or table access meets a core reset at one of four points. It is waiting in the
AHB slave when the slave holds it and has not yet handed it to the crossing, requested when the
fabric half holds its request high and the core half has not yet taken it, performed when the
core half has taken it and its answer is not yet back, and answered when the answer has reached
the fabric side. A pulse is short when the core half starts to sample again, at the third ``clk``
edge after the rise, before the fabric half has seen it unarmed, which takes two to three ``hclk``
periods (26.7 to 40 ns) from the fall, or one period more if a synchronizer resolves late. Any
other pulse is long, and every pulse of 40 ns or more is. In the tapeout outline from release 1.3
the outcome is:

==========================  ======================================  ======================================
point when ``rst_n`` falls  short pulse                             long pulse
==========================  ======================================  ======================================
waiting                     ERROR, not performed                    ERROR, not performed
requested                   ERROR, not performed                    ERROR, not performed
performed                   ERROR, performed before the reset or    ERROR, performed before the reset or
                            not at all                              not at all
answered                    as the core answered, OKAY for a        as the core answered, OKAY for a
                            valid access, performed once            valid access, performed once
==========================  ======================================  ======================================

An address phase taken after the fall counts as waiting. Once the fabric half has seen the core
half unarmed, every core access is answered with ERROR at once until ``FABRIC_STAT`` reads 1 again.

An access answered with ERROR was therefore either performed before the reset, which cleared its
effect, or not performed at all, and never after the reset. A table write is the one effect that
the reset does not clear. The table keeps a word written before the reset, and firmware loads the
whole table again after every core reset in any case. An access answered with OKAY was performed once.
This holds in the tapeout outline from release 1.3 for a core reset of any length.

The base outline and releases 1.1 and 1.2 of the tapeout outline give the same outcomes for a long
pulse. After a short pulse their core half can arm again before the fabric half has seen it
unarmed, and then take a request that the fabric half started after the fall of ``rst_n`` but
before it saw the core half unarmed. A write queued in the AHB slave behind another core access
can so be performed after the reset and still be answered with ERROR (design review, E-8).
Firmware for those parts writes its registers again after every core reset. On those parts a
further access queued behind such a write can be handed over while the late answer of the write
arrives and then never be answered, so the AHB bus stalls until ``hresetn`` (design review, E-12).
The chip asserts ``rst_n`` on them only while no core access is in flight, or asserts ``hresetn``
with it.

An access in progress when ``hresetn`` falls is abandoned together with the AHB transfer. A write
is then either performed once or not at all, and no answer of the abandoned access can reach a
later one.

Resets on the 133 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 133 MHz speed grade (release 2.0) runs ``clk`` at 7.5 ns and otherwise behaves as the tapeout
outline from release 1.3. Counts in ``clk`` edges are unchanged and take 10% less time. Where both
clocks take part, these outcomes differ (Specification, Speed grade 133 MHz). The grade's counts
include the delays of its routed layout. The core reset clears the core half of the crossing about
4.1 ns after ``rst_n`` falls, and the crossing paths take 0.35 to 0.5 ns.

====================================================  ========================  ========================
outcome                                               120 MHz parts             133 MHz grade
====================================================  ========================  ========================
first core address phase answered OKAY after a long   ``hclk`` edge 6, 7 or 8   ``hclk`` edge 6 or 7
``rst_n`` pulse, counted from the rise
first core address phase answered OKAY after a short  ``hclk`` edge 8 or 9      ``hclk`` edge 8 or 9
``rst_n`` pulse, counted from the fall
time that 2 Th - 3 Tc leaves the ``unarmed`` and      1.67 ns                   4.17 ns
``armed`` paths after a short pulse
time that 3 Th - 5 Tc leaves the ``rst_n`` and        none                      2.5 ns
``armed`` paths after a long pulse
shortest ``rst_n`` pulse that is always long          36.7 ns                   about 30 ns
====================================================  ========================  ========================

After a long pulse only the count from the rise applies. On the grade it is edge 6 or 7 while the
``rst_n`` path into the core reset synchronizer and the ``armed`` path take less than 2.5 ns
together, which the measured 0.31 and 0.50 ns do.

After a short pulse the first core address phase answered OKAY is at the later of the count from the
rise and ``hclk`` edge 8 or 9 counted from the fall of ``rst_n`` (about 97 to 111 ns after it). Edge
9 comes when the first ``hclk`` edge after the fall comes before the fabric half can see the core
half cleared, within about 4.1 ns of the fall plus the synchronizer's wire and setup. These counts
hold while the ``unarmed`` and ``armed`` paths take less than 4.17 ns together.

Static timing bounds each crossing path and the ``rst_n`` path only by 7.5 ns. It therefore does not
exclude edge 8 from the rise after a long pulse, nor edge 10 or later from the fall after a short
one, and the counts above rest on the measured delays. With these delays every pulse of 40 ns or
more is long on both parts. After ``hresetn`` alone the first core address phase answered OKAY stays
at edge 10. Firmware polls ``FABRIC_STAT`` in any case.

A core access that meets a core reset has the outcomes of the table in "Core accesses at a core
reset", with one open exception. The design review found that a core write may be performed after
a short core reset and still be answered with ERROR when the core half of the crossing is cleared
late, as it is on the grade (design review, G-1). This has not been settled, and the crossing has
not been changed for it (Specification, Speed grade 133 MHz).
