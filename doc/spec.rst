Specification
=============

The block decodes the CABAC slice data of ``NUM_THREADS`` H.264 channels (4 by default, 3 to 5
allowed). Each thread owns a bitstream buffer, a context store, a line buffer and its slice state.
All threads share one arithmetic decoder and one syntax sequencer, which serve them in a fixed
rotation of slots. This document describes the units, the bin loop that they form, the memories
and the clocking. The ports, registers and output words are specified in the interface document.

Units
-----

=====================  ============  ==========================================================
module                 instances     function
=====================  ============  ==========================================================
``cabac_top``          1             top level, resets, scan ports
``cabac_core``         1             bin loop: rotation, decoder, thread state, context stores,
                                     context initialization, initialization table
``rotation``           1             slot counter, issue decision, pipeline valid bits and the
                                     thread, request kind and context index of every stage
``thread_state``       per thread    range, offset, bit window, buffer read pointer, slice
                                     control state machine
``arith_decoder``      1             thread multiplexers, regular, bypass and terminate bins,
                                     PCM bytes, engine initialization, renormalization
``context_store``      per thread    512 x 16 two-port SRAM, one context per word
``context_init``       1             loads the contexts of one thread at a time from the table
``init_table``         1             512 x 64 single-port SRAM shared by context initialization
                                     and firmware
``core_regs``          1             core registers, start and abort commands, interrupt status
``stream_in``          1             AXI4-Stream input, buffer writes, slice-end queues, room flags
``bitstream_buffer``   per thread    512 x 32 two-port SRAM, circular
``syntax_sequencer``   1             binarization, context selection, output words
``neighbour_store``    per thread    left macroblock registers and top-row line buffer
``se_out``             1             eight-entry output FIFO toward the ``se_`` link
``ahb_slave``          1             AHB-Lite slave and fabric registers (``hclk``)
``cdc_handshake``      1             request and acknowledge crossing between ``hclk`` and ``clk``
=====================  ============  ==========================================================

The sequencer and the bin loop meet at the following signals. Vectors hold one field per
thread, thread 0 in the lowest bits.

===================  =====  ===============  =====================================================
signal               dir    width            meaning
===================  =====  ===============  =====================================================
``req_kind``         in     3 per thread     requested bin kind, registered in the sequencer
``req_ctx``          in     9 per thread     context index of a regular bin, registered
``seq_start``        out    1 per thread     pulse, the thread's contexts and engine are ready
``seq_abort``        out    1 per thread     pulse, the thread was aborted and its sequencer state
                                             is cleared
``dec_thread``       out    3                thread in the decode stage, one cycle before its
                                             select
``sel_valid``        out    1                a bin or byte is delivered to the select stage
``sel_thread``       out    3                its thread
``sel_kind``         out    3                its request kind
``sel_bin``          out    1                decoded bin
``sel_byte``         out    8                PCM byte
``sel_error``        out    1                the bin consumed a bit beyond the slice's last valid
                                             byte, so the error-stop word with value 1 is sent
                                             in place of the element
``seq_slice_end``    in     1 per thread     pulse in the select cycle of end_of_slice_flag = 1
``seq_error``        in     1 per thread     pulse in the select cycle of an error stop with code 2
===================  =====  ===============  =====================================================

The stream input and each thread state meet at the following signals.

=======================  =====  =====  ==========================================================
signal                   dir    width  meaning
=======================  =====  =====  ==========================================================
``wr_count``             in     10     words written since reset, modulo 1024
``rec_valid``            in     1      the slice-end queue holds a record
``rec_addr``             in     9      buffer address of the head record's word
``rec_last_bytes``       in     2      valid bytes in that word, less one
``rec_pop``              out    1      pulse, the head record is consumed
``rd_count``             out    10     words released since reset, modulo 1024
=======================  =====  =====  ==========================================================

A record must be visible no later than the edge at which ``wr_count`` counts its word, and the
buffer write of a word takes place at that same edge.

``core_regs`` serves one request of the crossing at a time. The crossing holds its request until
the edge after the response, so only the first cycle of a request is acted on. A write to
``COMMAND`` with bit 1 set is an abort, and with bit 0 set and bit 1 clear a start. From release
1.1 (tapeout outline) the fabric half of the crossing flags a write of ``COMMAND`` with a value
other than 1 or 2 as it holds the access and holds its bits 1:0 as 0, and the core half takes the
flag with the access. The register block then sees a write of 0, which starts and aborts nothing,
and answers it with ERROR. The compare is made in the fabric half because the register block
decodes a command in the cycle after the crossing hands it over, and a 32-bit compare there
would not fit at 120 MHz (run record "ECO of release 1.1"). A start is
passed to the thread only while ``TABLE_VALID`` is set, and a start that the thread cannot take
(not idle, or the table not valid) is answered with ERROR. Writes to read-only registers are
ignored with an OKAY response.

``stream_in`` raises a thread's room flag only while the buffer has 17 free words and the queue
two free records, counting a word in its input register, so that a burst sent on a flag sampled
one edge late still finds a free record for its ``tlast``.

Bin loop
--------

A slot counter runs over ``max(4, NUM_THREADS)`` slots, and slot ``t`` belongs to thread ``t``. A
thread issues in its slot when all of the following hold:

* its state is decoding (2), and no abort arrives in that cycle
* its request kind is not NONE (the engine initialization at slice start replaces the request)
* its window holds at least the bits that the kind needs, or zero fill has begun
* the output FIFO has at least four free entries, one for each slot in flight and this one

A slot that does not issue changes no state. An issued slot passes four stages, and at four slots
a thread's next issue follows the select stage of its previous one.

=====  ========  ==========================================================================
cycle  stage     work
=====  ========  ==========================================================================
n      issue     ``req_ctx`` of the thread drives the read port of its context store, with
                 the read enable set only for a regular bin.
n+1    read      SRAM access and capture beside the macro pins. The thread's range,
                 offset and window front are multiplexed and registered, and the results
                 of the bypass, terminate, PCM and initialization kinds are computed.
n+2    decode    Context multiplexer, regular bin with rangeTabLPS, state transition and
                 renormalization. Range, offset and window of the thread are written back.
n+3    select    The sequencer consumes the bin and registers the next request. The new
                 context of a regular bin is written through port A at the edge that ends
                 the cycle.
=====  ========  ==========================================================================

The read stage may take the thread's registers because nothing but the thread's own decode writes
its range and offset, and window loads only append bits behind those that the slot can use.

=====  ============  ===========  ===================  ===============================
kind   name          bits needed  bits consumed        result
=====  ============  ===========  ===================  ===============================
0      NONE          none         none                 slot idles
1      REGULAR       9            0 to 6               bin, new context
2      BYPASS        9            1                    bin
3      TERMINATE     9            0 or 1 (none at 1)   bin
4      PCM_BYTE      15           alignment and 8      byte
5      INIT          9            9                    range 510, offset from 9 bits
=====  ============  ===========  ===================  ===============================

Bits are counted from the slice start, which is always the first byte of a buffer word. PCM_BYTE
skips to the next multiple of eight and reads one byte. An abort clears the thread's stages in
flight in the cycle in which it is accepted, so the sequencer never sees a bin of an aborted slice.

Window
~~~~~~

The window of a thread is two 32-bit words with a bit position in the older one and a count of
loaded words. The fill is 32 times the count less the position. A buffer read is issued when the
thread is in state 1 or 2, the count is below two, no read is outstanding, the buffer holds a word
that has not been read, and the head record's word has not been read yet. Read data stands in the
capture registers from the second edge after the read and stays there until the next read, so it
is loaded in the first later cycle in which the thread is not in its decode stage. One word in
three cycles is more than the thread can use.

When the word that is read has the head record's address, its bytes after the last valid one are
cleared on loading, and zero fill begins with the load. From then on the stall rule for bits no
longer applies, zero words are loaded in place of buffer words, and a counter holds the valid bits
still ahead. A decode that consumes more bits than that counter holds is an error with code 1. When
this happens to the engine initialization at slice start, the thread's first bin carries the error
instead, because the sequencer has not started yet.

Thread states
~~~~~~~~~~~~~

=====  ==================  ===================================  ==========
state  name                event                                next state
=====  ==================  ===================================  ==========
0      idle                start                                1
1      context init        all 460 contexts written             2
1      context init        abort                                4
2      decoding            end_of_slice_flag = 1                3
2      decoding            error (code 1 or 2)                  5
2      decoding            abort                                4
3      skip to slice end   head record present (slice done)     0
3      skip to slice end   abort                                4
4      abort               head record present                  0
5      error stop          abort                                4
=====  ==================  ===================================  ==========

A start clears the window and the error code; an abort keeps the code. In state 2 the first issued
slot is the engine initialization, and ``seq_start`` is given in its select cycle. States 3 and 4
release every buffer word up to and including the head record's word (``rd_count`` moves past it
unless the word was already read), pop the record and clear the window. While the head record has
not arrived, they move ``rd_count`` up to ``wr_count`` in every cycle in which a word has been
written, so a stopped slice never fills the buffer and always reaches its record. State 5 holds the
buffer. A slice therefore starts at the word after the previous slice's last word, and bits of a
queued later slice are never taken.

Context initialization
~~~~~~~~~~~~~~~~~~~~~~

``context_init`` serves the threads in state 1 in turn, starting after the thread it served last.
It reads table words 0 to 459, one per cycle, picks lane 0 for I slices and lane
``cabac_init_idc + 1`` otherwise, and writes the thread's contexts through port A of its context
store three cycles after each read. A thread takes 463 cycles, 460 reads and three to drain, and
the next thread is picked in the cycle after, so its first table read comes 464 cycles after the
previous thread's, on every thread count. A thread that leaves state 1 is dropped at once.

Memories
--------

==================  ==================================  ==========  ==========================================
use                 macro                               count       ports
==================  ==================================  ==========  ==========================================
bitstream buffer    RM_IHPSG13_2P_512x32_c2_bm_bist     per thread  A written by ``stream_in``, B read by the
                                                                    window refill
context store       RM_IHPSG13_2P_512x16_c2_bm_bist     per thread  A written at select or by context
                                                                    initialization, B read at issue
line buffer         RM_IHPSG13_1P_256x64_c2_bm_bist     per thread  single port, ``neighbour_store``
initialization      RM_IHPSG13_1P_512x64_c2_bm_bist     1           single port, context initialization
table                                                               first, then firmware
==================  ==================================  ==========  ==========================================

Every macro's read data is captured in registers beside its pins, clocked by a gate that opens in
the cycle after a read. A context word holds ``{9'b0, valMPS, pStateIdx}`` at address ctxIdx.

No port of a two-port macro may see a write and a read of one address on the same edge:

* A context written at the edge that ends cycle n+3 is read again at the earliest at the edge
  that ends cycle n+4, because the next issue of the thread is a full rotation after the last.
* Context initialization writes only the store of a thread in state 1, which issues no reads.
* A thread reads only buffer words below ``wr_count``, and ``stream_in`` writes the word at
  ``wr_count``. The two addresses differ unless the buffer is full, and a full buffer is not
  written.

A thread's line buffer holds two 64-bit words for each macroblock column: word 0 with the flags
that the first bin of a macroblock needs (skip, type and the other neighbour flags) and part of
the motion vector differences, word 1 with the rest. Its single port serves one access a cycle in
a fixed order. Word 1 of the finished macroblock is written while its ``end_of_slice_flag`` is
prepared, its word 0 in the first prepare cycle of the next macroblock, and only then are word 0
of the next column and word 1 of this column read for the macroblock after. A read therefore
always finds the words of the row above, and never a half-written column. In a picture one
macroblock wide the top flags come from the left registers instead.

The table port goes to context initialization whenever a thread is in state 1 or its pipeline is
draining, and a firmware access waits for it. A firmware write sets one 32-bit half through the
write mask, and a firmware read answers with the half from the capture registers two edges after
the read.

Clocks, resets and test
-----------------------

``clk`` clocks all decoding logic and the 13 SRAMs. ``hclk`` clocks the AHB-Lite slave and the
fabric half of the crossing. ``rst_n`` is released through a ``reset_sync`` in the core domain.
``hresetn`` is released by the fabric on an ``hclk`` edge and clears the AHB slave directly, and
a second ``reset_sync`` releases the fabric half of the crossing from it. In test mode each
synchronizer passes the pin straight through, so that scan controls the reset.

Every register is cleared asynchronously only by the reset of its own clock domain. The reset-domain
check (verification document, reset domains) holds the netlist to this rule. The crossing passes
the other domain's reset as levels through ``sync_cell``, whose two flops are cleared by the
reset of their own domain:

=============  ===============  ========================================================================
signal         from             meaning
=============  ===============  ========================================================================
``request``    fabric half      an access is held in the hold registers
``ack``        core half        the core has answered; low again once the request has fallen
``armed``      core half        the core half is out of reset, linked and idle, and takes requests
``linked``     fabric half      low from ``hresetn`` until the core half has echoed the low link
``link_echo``  core half        the core half's view of ``linked``
``unarmed``    fabric half      ``armed`` was seen low at the last ``hclk`` edge, so no request is held
                                (tapeout outline from release 1.3)
=============  ===============  ========================================================================

In the base protocol, which the base outline keeps and the tapeout outline keeps up to release
1.2, a core half that sees ``linked`` low drops its access at a ``clk`` edge and unarms, and arms
again once the link is high and no request is seen. A fabric half that sees ``armed`` low drops
its request, and the AHB slave ends the access with ERROR.

The tapeout outline from release 1.3 adds ``unarmed``. The fabric half loads it with the inverse
of ``armed_seen`` at every ``hclk`` edge, so it rises at the edge at which the fabric half drops
its request, and it reaches the core half through its own ``sync_cell`` (``u_unarmed_sync``),
which the core reset clears. The core half arms again only when it sees ``linked`` high,
``request`` low and ``unarmed`` high. After either reset it therefore stays unarmed until the
fabric half has seen it unarmed and dropped every request started before, and the reset value 0
of the synchronizer stands for "not yet seen". This closes design review E-8, in which the base
protocol let the core half arm again after a short core reset and take a request that the fabric
half had started after the reset on its old view of ``armed``.

Crossing timing after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The argument uses the ``clk`` period Tc = 8.333 ns and the ``hclk`` period Th = 13.333 ns. A level
change is seen at the output of a ``sync_cell`` at the second destination edge after it, between
one and two destination periods after the source edge, and one period later if the first of those
edges samples it inside the flop's aperture and resolves to the old value. ``rst_n`` falls at time
R and rises at R + w.

After a short core reset pulse, the tapeout outline from release 1.3 goes through these steps:

====  ===============================================================  ==================================
step  event                                                            time or ``hclk`` edge
====  ===============================================================  ==================================
1     ``armed``, ``ack``, ``busy`` and the core half's synchronizers   R
      are cleared
2     the fabric half sees ``armed`` low                               R + Th to R + 2 Th
3     edge E: ``request`` and ``fabric_alive`` fall, ``unarmed``       third edge after R,
      rises, and the AHB slave answers ERROR from E + 1                R + 2 Th to R + 3 Th
4     the core half's synchronizers sample again                       third ``clk`` edge after R + w,
                                                                       later than R + w + 2 Tc
5     the core half sees ``unarmed`` high and ``request`` low          E + Tc to E + 2 Tc
6     ``armed`` rises                                                  E + 2 Tc to E + 3 Tc
7     the fabric half samples ``armed`` high (E + 2 Th is after        edge E + 2 (or E + 3), seen after
      E + 3 Tc)                                                        E + 3 (or E + 4)
8     ``fabric_alive`` and ``fabric_ready`` rise                       edge E + 4 (or E + 5)
9     first address phase taken as a core access                       edge E + 5, the eighth after R,
                                                                       or the ninth
====  ===============================================================  ==================================

Step 7 has 2 Th - 3 Tc = 1.67 ns to spare for the clock-to-output, wire and setup of both the
``unarmed`` path into ``u_unarmed_sync`` and the ``armed`` path into ``u_armed_sync``. These paths
cross clock domains and static timing gives them only the crossing bound of the constraints, so
the fabric half can sample ``armed`` one edge later, and the first access answered OKAY is then
the ninth ``hclk`` edge after R. Steps 5 and 6 apply when step 4 comes before E. When it comes after E, the core half sees
``unarmed`` high together with ``linked`` at its first samples and arms at the fifth ``clk`` edge
after the rise, as in the base protocol. Step 4 is after E for every pulse of 40 ns or more,
since E is at most 3 Th, or 4 Th after a late resolution (53.3 ns), after the fall, and step 4 is
more than w + 2 Tc after it.

No request started before a core reset is performed after it, nor one that the fabric half
started after the fall on its old view of ``armed``:

* ``request`` and ``unarmed`` are loaded at the same ``hclk`` edge from the same ``armed_seen``, so
  they are never high together. A request rises only at an edge at which ``armed_seen`` is high
  and was high at the edge before, because ``fabric_ready`` registers ``link_up``.
* ``armed`` is low from R until the core half arms again. From edge E on, ``armed_seen`` is low,
  every request is low and ``unarmed`` is high, and no new request can rise before the fabric
  half sees ``armed`` high again.
* The core half arms only on a sample of ``unarmed`` high, which shows ``armed_seen`` low at the
  last ``hclk`` edge before the sample. Every sample after the reset comes more than 2 Tc =
  16.7 ns after R, so that edge is more than 2 Tc - Th = 3.3 ns after R, and every request was
  low after it. A request that rises later needs ``armed`` sampled high at that edge or later, so
  none rises before the core half has armed and the fabric half has seen it.
* ``request`` falls and ``unarmed`` rises at E, and both are sampled at the same ``clk`` edges. If
  a ``clk`` edge samples E inside its aperture, the two synchronizers can show the change in
  different ``clk`` cycles. If ``unarmed`` is seen high first, ``request`` is still seen high, and
  if ``request`` is seen low first, ``unarmed`` is still seen low. The core half does not arm in
  either cycle and arms one ``clk`` cycle later, which can delay step 7 by one ``hclk`` edge.
* ``unarmed`` can still be high from an earlier reset if ``rst_n`` falls again before the fabric
  half has seen the core half arm. If ``armed_seen`` rises at edge h, ``unarmed`` falls at h + 1
  and a request can rise at h + 2 at the earliest, and only if ``armed`` was still high at edge h.
  The reset that could strand such a request therefore falls after edge h, and the core half's
  first sample, more than 2 Tc after the fall, finds ``unarmed`` already low. The margin is
  2 Tc - Th = 3.3 ns in the crossing alone. The AHB slave forwards an access only after
  ``fabric_alive`` has been high for one edge, which adds one ``hclk`` period.

A request that the fabric half starts once it sees ``armed`` high is never lost. ``armed`` holds
itself while ``linked`` is seen high, so it stays high until the next reset of either domain, and
the fabric half keeps the request until it sees ``ack``. The core half sees the request Tc to 2 Tc
after it rises (3 Tc after a late resolution) and takes it at the next ``clk`` edge, because it is
armed, not busy and without ``ack``. The reset clears ``ack``, and otherwise a request starts only
after ``ack`` has been seen low.

``hresetn`` alone clears the AHB slave at once and the fabric half through its ``reset_sync``, so
``request``, ``linked`` and ``unarmed`` fall with it and no request survives. The core half sees
``linked`` low Tc to 2 Tc later and, at the next ``clk`` edge, drops its access, unarms and lowers
``link_echo``, at most 4 Tc (33.3 ns) after the fall. The fabric half acts again at the third
``hclk`` edge after ``hresetn`` rises, at least 3 Th (40 ns) after the fall, so its first samples
already see the core half unarmed. At that edge ``unarmed`` rises from the reset value of
``armed_seen``, which is correct here because the reset has cleared the request. ``linked`` rises
two edges later, once ``link_echo`` is seen low, and the core half sees ``unarmed`` high at most
3 Tc (25 ns) after it rises, before it can see ``linked`` high. The core half therefore arms when
it sees ``linked`` high, as in the base protocol, and the first address phase after ``hresetn``
is taken at the same edge as there.

The answer registers of the core half (``resp_rdata`` and ``resp_error``) have no reset and are
loaded only when the core answers an access that the core half took. The fabric half takes them
when it sees ``ack``, two ``hclk`` edges after ``ack`` rose, which can be after a core reset that
falls in between. They then still hold the core's answer, since no access is taken again before
the core half has armed and the fabric half has seen it. An access counts as answered when the
fabric half sees ``ack`` high while it still holds the request, that is before it has seen
``armed`` low.

A core reset also clears ``TABLE_VALID``. The address and enable registers of the table SRAM are
cleared by ``rst_n`` at any moment, possibly during a read, and an enabled SRAM whose inputs
change inside their setup and hold window can disturb a stored word. Firmware therefore reloads the
table after every core reset, and the block refuses starts until it has.

Clock gates use ``clock_gate`` with ``scan_en`` as the test enable. Each register group is clocked
by a gate that opens in the cycles in which the group's stage writes it.

===================================  ========================  ============================================
group                                module                    enable
===================================  ========================  ============================================
range, offset, window, fill, phase   ``thread_state``          decode stage of the thread, a window load,
                                                               a start or a release
buffer pointer and read flags        ``thread_state``          buffer read, data arrival, load or release
decode operands                      ``arith_decoder``         read stage valid
select results                       ``arith_decoder``         decode stage valid
pipeline and data registers          ``context_init``          busy or a thread waiting
firmware parameters                  ``core_regs``             write of PARAM0, PARAM1 or PARAM2
active parameters                    ``core_regs``             accepted start
SRAM capture registers               SRAM wrappers             cycle after a read
===================================  ========================  ============================================

Each group of the bin loop carries an assertion that its next value equals its present value in
every cycle in which its enable is low. The slot counter, the pipeline valid bits, the thread
state machines and the interrupt registers change in most cycles or are a few bits wide, and run
on the free clock.

Scan is inserted after the floorplan, so the RTL ties ``scan_out`` low and leaves ``scan_in``
unconnected.

Speed grade 133 MHz
-------------------

The 133 MHz speed grade (release 2.0, configuration ``cabac-133``) is a new implementation on all
layers of exactly the function of release 1.3, ``ID`` 0x43414202 included, in the outline and pins
of the tapeout part. Its core clock ``clk`` runs at 7.5 ns, and every other target of the tapeout
part stands:

==============================  ================================================================
target                          value
==============================  ================================================================
``clk``                         7.5 ns (133 MHz), uncertainty 0.25 ns setup and 0.05 ns hold
``hclk``                        13.333 ns (75 MHz), uncertainty 0.4 ns setup and 0.05 ns hold
on-chip variation               derate 0.95 early and 1.05 late on cell and net delays
port budgets                    3.3 ns (``s_axis_*``), 2.9 ns (``se_*``), 7.3 ns (``ahb_*``)
scan shift                      25 MHz
crossing and ``rst_n`` bounds   7.5 ns in the functional and the shift mode
core reset to ``armed``, and    7.0 ns and 2.0 ns each, at sign-off in the functional mode
``armed`` and ``unarmed``       (design review G-1; Crossing timing at 7.5 ns)
==============================  ================================================================

The bin loop keeps its four cycles at four threads. The RTL differs from release 1.3 only in where
the sequencer's decode stage takes its thread's state, macroblock address, slice parameters,
activity and column from (below).

SRAM budgets
~~~~~~~~~~~~

The budgets are for the slow corner (1.08 V, 125 C), and the hold of the SRAM inputs is also given
for the fast corner. ``scripts/sram_budget.py`` gives every figure of the read, pin, input and hold
tables below with its default options. It reads the Liberty files of the kit and interpolates the
tables as static timing does. The files are those of the two-port 512x32 (bitstream buffers) and
512x16 (context stores), of the single-port 256x64 (line buffers) and 512x64 (initialization table),
and the standard-cell library for ``sg13g2_sdfrbpq_1``, the scan register that captures the read
data and launches the SRAM inputs. The tables are looked up at these conditions:

* 0.05 ns transition at the SRAM and register clock pins
* 5 fF on the SRAM read data and on the launch register's output
* 0.1 ns transition at the SRAM inputs

A transition is given as the index value of the library that holds the table. The SRAM files
measure it from 30 to 70% with a slew derate of 0.5 and the cell library from 20 to 80%, so the
read data's 0.069 ns enters the register's setup table as 0.052 ns, as static timing converts it.
A read takes the worse of its rising and falling read data, each with the register's setup for the
same edge, which is the rising edge for all four macros. An input takes the larger of the rise and
fall constraints. Port B of the two-port macros has the same tables as port A.

At these conditions the read access is 6.38 ns (512x16), 6.58 ns (512x32), 6.44 ns (512x64) and
5.19 ns (256x64). These agree with the published figures of the macros at 0.05 ns and 5 fF (6.38,
6.58, 6.44 and 5.18 ns), the 256x64 table giving 5.186 ns. A clock transition of 0.1 ns adds about
0.02 ns to each access, and an input transition of 0.2 ns raises every setup below by about
0.09 ns.

The skew of a port is the clock arrival at its SRAM clock pin less the mean clock arrival at the
registers that capture its read data or, for a write port, at those that launch its address, at the
slow corner. The single port of a line buffer has capture registers, so its skew is taken against
them. The flow holds each port inside a range on the built tree, ahead of the tree's repair, and a
port without a range keeps the tree's arrival. The table gives the ranges and the built values of
the grade's flow run of 2026-12-21 (``4_sram_skew.rpt``), and the physical design document gives
the built values at the fast corner.

=================================  ===============  ===============  ======================================
port                               range (ns)       built (ns)       reason
=================================  ===============  ===============  ======================================
line buffers                       -0.05 to +0.05   -0.04 to +0.26   a late clock gives the inputs from
                                                                     the sequencer's decode stage a hold
                                                                     requirement, and hold buffers behind
                                                                     long wires cost setup
context stores, port A (write)     -0.05 to +0.05   -0.07 to +0.07   near the registers that launch the
                                                                     write
bitstream buffers, port A (write)  -0.05 to +0.05   -0.07 to +0.27   the same
context stores, port B (read)      -1.00 to -0.20   -0.75 to -0.23   the 6.38 ns access, on a branch of
                                                                     its own
bitstream buffers, port B (read)   -1.00 to -0.45   -0.71 to -0.59   the 6.58 ns access, on a branch of
                                                                     its own
initialization table               none             -0.52            the read passes at the tree's early
                                                                     arrival
=================================  ===============  ===============  ======================================

Two ports left their range in the repair that follows the skew step (physical design document,
Speed grade 133 MHz). The flow also clocks the 18 registers of ``u_sequencer.candidate_ctx`` about
0.3 ns late, because the context step that they capture runs 6.3 ns of logic from the read-stage
registers. Their loads are a multiplexer into the thread's ``ctx_q`` in the select stage, which
gives up those 0.3 ns.

A read is launched at one edge of the SRAM clock and captured at the next edge of its capture
registers. What is left in the table below is the time that the wire from the read data pins to
the capture registers may take, with its late derate, after the uncertainty of 0.25 ns. It is given
at both ends of the range and of the built values, with the earlier skew first. All figures are in
ns, and what is left is computed before rounding.

========================  ================  ======  =======  =====  ==============  ============  ==============  ============
read port                 use               access  derated  setup  range           left          built           left
========================  ================  ======  =======  =====  ==============  ============  ==============  ============
context store, port B     read (n+1)        6.38    6.70     0.32   -1.00 to -0.20  1.22 to 0.42  -0.75 to -0.23  0.97 to 0.45
bitstream buffer, port B  window refill     6.58    6.91     0.32   -1.00 to -0.45  1.02 to 0.47  -0.71 to -0.59  0.73 to 0.61
line buffer               neighbour reads   5.19    5.45     0.32   -0.05 to +0.05  1.53 to 1.43  -0.04 to +0.26  1.52 to 1.22
initialization table      table read        6.44    6.77     0.32   none                          -0.52           0.68
========================  ================  ======  =======  =====  ==============  ============  ==============  ============

At a skew s the read of a bitstream buffer leaves 0.016 - s, that of a context store 0.223 - s,
that of a line buffer 1.482 - s and that of the table 0.162 - s. The read of a bitstream buffer is
the tightest. Before any wire is counted its port may be clocked up to 0.016 ns after its capture
registers, and every nanosecond of wire, with its derate, needs the port clocked that much earlier.
Its range keeps 0.47 to 1.02 ns for the wire, and the built ports 0.61 to 0.73 ns. The table leaves
out the derate of the clock paths below their common point, which static timing applies too and
which comes out of what is left.

The SRAM inputs have these setup and hold times. ``BM`` has the tables of the data inputs in every
macro. The fast corner's hold comes from the kit's fast Liberty files at the same conditions, which
are at -55 C for the SRAMs and -40 C for the cells.

===================================  ==========  ================  ================
pin kind                             setup (ns)  hold, slow (ns)   hold, fast (ns)
===================================  ==========  ================  ================
address, all four macros             -0.55       0.80              0.30
data in and ``BM``, 512x32           -0.79       0.97              0.33
data in and ``BM``, 512x16           -0.57       0.75              0.25
data in and ``BM``, 256x64, 512x64   -0.76       0.98              0.34
``MEN``                              0.49        0.33              0.13
``WEN``                              0.49        0.33              0.13
``REN``                              0.17        0.37              0.14
===================================  ==========  ================  ================

An input is launched by a register at the mean clock arrival and set up at the SRAM clock pin, which
the skew moves. What is left in the table below is the time for wire and logic, with their late
derate, after the launch register's clock-to-output (0.32 ns, or 0.34 ns derated). Setup is worst
at the early end of the skew, so the table takes the early end of each range, and the built -0.52 ns
for the table. A tied pin has no path. All figures are in ns.

========================  ==============  =====  =====  =====  =====  =====  =====  =====
input side                stage           skew   ADDR   DIN    MEN    WEN    REN    BM
========================  ==============  =====  =====  =====  =====  =====  =====  =====
context store, port B     issue (n)       -1.00  6.46   tied   5.42   tied   5.75   tied
context store, port A     select (n+3)    -0.05  7.41   7.44   6.37   6.38   tied   tied
bitstream buffer, port B  window refill   -1.00  6.46   tied   5.42   tied   5.75   tied
bitstream buffer, port A  stream input    -0.05  7.41   7.65   6.37   6.38   tied   tied
line buffer               decode (n+2)    -0.05  7.41   7.62   6.37   6.38   6.70   tied
initialization table      table access    -0.52  6.94   7.15   5.90   5.91   6.23   7.15
========================  ==============  =====  =====  =====  =====  =====  =====  =====

Port A of a context store is also written by context initialization, and the table is also reached
by firmware, with the same budgets. The address and enables of a context store's read port come from
the issue decision. At the early end of its range, -1.00 ns, ``MEN`` keeps 5.42 ns, the least of any
input, ``REN`` 5.75 ns and ``ADDR`` 6.46 ns. The inputs of a bitstream buffer's read port come from
the thread's read pointer and keep the same. The inputs of a read port and of the line buffers are
launched by registers other than those that the skew is taken against, and these budgets take them
at the same mean arrival. The built write ports, at -0.07 ns, keep 0.02 ns less than the table
gives.

For hold, an input must not change until the SRAM's hold time after the SRAM clock pin. Its path
therefore needs an early delay, with the early derate of 0.95, of the skew plus the SRAM hold and
the hold uncertainty of 0.05 ns, less the launch register's shortest clock-to-output (0.311 ns slow
and 0.139 ns fast, before the derate). Hold is worst at the late end of the skew. The table below
takes the later of the range's end and the built value at the slow corner, and the built value at
the fast corner. A need of zero or less is given as none. All figures are in ns.

========================  ======  =====  =====  =====  =====  =====  =====  =====
input side                corner  skew   ADDR   DIN    MEN    WEN    REN    BM
========================  ======  =====  =====  =====  =====  =====  =====  =====
context store, port B     slow    -0.20  0.35   tied   none   tied   none   tied
context store, port B     fast    -0.10  0.11   tied   none   tied   none   tied
context store, port A     slow    +0.07  0.62   0.57   0.16   0.15   tied   tied
context store, port A     fast    +0.02  0.23   0.19   0.07   0.07   tied   tied
bitstream buffer, port B  slow    -0.45  0.10   tied   none   tied   none   tied
bitstream buffer, port B  fast    -0.22  none   tied   none   tied   none   tied
bitstream buffer, port A  slow    +0.27  0.82   0.99   0.36   0.35   tied   tied
bitstream buffer, port A  fast    +0.12  0.33   0.36   0.17   0.17   tied   tied
line buffer               slow    +0.26  0.81   0.99   0.35   0.34   0.38   tied
line buffer               fast    +0.13  0.34   0.39   0.18   0.18   0.19   tied
initialization table      slow    -0.52  0.03   0.21   none   none   none   0.21
initialization table      fast    -0.22  none   0.04   none   none   none   0.04
========================  ======  =====  =====  =====  =====  =====  =====  =====

The address and data inputs need most of this because the SRAM hold is long. At a skew of zero the
address still needs 0.55 ns at the slow corner and 0.21 ns at the fast one, and the data inputs 0.50
to 0.73 ns and 0.17 to 0.26 ns, more than a register and a short wire give. Hold repair must
therefore add delay to the short paths into ``ADDR`` and ``DIN`` of every write port and line buffer
whatever the skew, and every 0.1 ns of late skew adds 0.1 ns to what it must add. The read ports,
clocked early, need delay only on their address, that of a context store at both corners and that of
a bitstream buffer at the slow corner. Take a path of cells whose delay scales from the fast to the
slow corner as the launch register's clock-to-output does (2.2 times). The slow corner then asks for
more on every address and data input of the table, and the fast corner on the enables of the write
ports and line buffers, so repair must meet both corners. The derate of the clock paths below their
common point comes on top, as for setup. These needs were derived from the Liberty files and were
not compared with the hold repair of the built layout.

Sequencer state from the read stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the sequencer's decode stage selects the 416-bit state, the macroblock address and
the slice parameters of the thread in it through a multiplexer behind ``dec_thread``, which the
rotation drives from ``sequencer_thread`` (``u_core.u_rotation.sequencer_thread``). At 7.5 ns the
paths from that register are the worst class, with about 2.3 ns in the fan-out of the
multiplexer's select (run record of the 133 MHz grade, Measurement).

The grade loads these values into registers in the thread's read stage, selected by the rotation's
``read_thread``, and the decode stage takes them from there:

=======================================  ===================================================
registers                                loaded at the edge that ends the read stage with
=======================================  ===================================================
``decode_state``, ``decode_mb_addr``     the thread's sequencer state and macroblock address
``pre_slice_type``, ``pre_ref_l0``,      the thread's slice parameters
``pre_ref_l1``, ``pre_t8_mode``,
``pre_direct``, ``pre_width``,
``pre_size``
``decode_active``                        the activity that the thread's own register loads at
                                         that edge (``active_d``), low for a slot without a
                                         thread
``decode_mb_x``                          the column that the thread's own register loads at
                                         that edge (``mb_x_d``)
=======================================  ===================================================

A slot without a thread (``read_thread`` of ``NUM_THREADS`` or more) loads thread 0's values and an
inactive ``decode_active``. The activity and column are taken from the values being loaded, because
an abort and the column search change them at any edge. The line buffer words (``top_word0``,
``top_word1`` and ``next_word0``) and the request kind stay on the multiplexer behind
``dec_thread``.

For a thread t that issues in cycle n, the stages of the bin loop see its values as follows:

=====  ========  ===========================================================================
cycle  stage     thread t's sequencer values
=====  ========  ===========================================================================
n-1    select    The select stage of t's previous slot (cycle n-2 at five slots). A bin taken
                 there, or the start at the select of the engine initialization, writes t's
                 state and address at the edge that ends the cycle.
n+1    read      ``read_thread`` is t. The new registers load t's state, address and slice
                 parameters, and the activity and column that t's registers load, at the
                 edge that ends the cycle.
n+2    decode    ``dec_thread`` is t. The multiplexer of release 1.3 would show t's values
                 after the edge that ends cycle n+1.
n+3    select    The sequencer takes the bin, and t's state and address can change at the edge
                 that ends the cycle.
=====  ========  ===========================================================================

``decode_active`` and ``decode_mb_x`` hold in cycle n+2 what t's registers hold then, whatever
changes them at the edge that ends cycle n+1. The other registers equal the multiplexed values in
cycle n+2 whenever nothing writes t's values at that edge. A thread's state and macroblock address
are written only in its select stage, by a bin that the sequencer takes there, and at its start,
which is given in the select cycle of the engine initialization. An abort, and the error stop of an
element that ran out of bits, clear only the activity, the request kind and the context index, and
the column search writes only the column. The rotation registers the thread of every stage in every
cycle, whether the slot issued or not. The read stage holds the slot of the cycle before and the
select stage the slot of three cycles before, so with four or five slots the thread in the read
stage is not the one in the select stage. The exception is the two cycles after a core reset is
released, in which both still name thread 0 from the reset. No thread is active then and no slot
has reached the select stage, so nothing writes thread 0's state or address at those edges. The
edge that ends a thread's read cycle is therefore never one at which its state or address is
written, and the registered values equal the multiplexed ones in every decode cycle, also in those
of slots that did not issue.

The slice parameters change only when a start is accepted, which copies the parameter registers
into a thread in state 0, whose sequencer is idle. The sequencer becomes active with ``seq_start``
in the select cycle of the engine initialization, after the 463 cycles of context initialization,
so in every decode cycle of an active thread its parameters have not changed for hundreds of
cycles. A start accepted at the edge that ends an idle thread's read cycle leaves the old
parameters in the registers for one decode cycle, in which nothing uses them, because the select
stage takes a bin only from an active thread and the line buffer is written only for one.

``decode_active`` and ``decode_mb_x`` are cleared asynchronously by the core reset, as the thread's
own registers are, so that no line buffer write starts during a reset. The other new registers have
no reset. A core reset lasts at least two ``clk`` edges through ``reset_sync``, and during it the
rotation names thread 0 in every stage, whose cleared state those registers load.

Three assertions in ``syntax_sequencer``, after the per-thread logic and without labels, hold this
in simulation:

* In every cycle in which ``dec_thread`` names a thread, ``decode_state`` and ``decode_mb_addr``
  equal the state and address of that thread.
* In every cycle, ``decode_active`` equals the activity of the thread that ``dec_thread`` names
  (low for a slot without a thread), and ``decode_mb_x`` equals its column.
* In every cycle in which ``decode_active`` is high, the seven registered slice parameters equal
  those of that thread.

Each was seen to fail on a changed copy of the grade's RTL that took its values from ``dec_thread``
instead. The first failed on the state in the test ``i_small`` and the third on the picture width in
``multislice``, both at 7.5 ns on the RTL of commit 1e7ff26. The second failed on the column in
``i_small`` with seed 1 at 7.5 ns in the simulator (RTL of commit d57e468 with that one line
changed). The second fired at 335,441 ns, ahead of the first wrong output word at 354,814 ns, and
the unchanged copy passed the same run.

The locked bench at 7.5 ns (sign-off's lock, design and bench checks of ``cabac-133`` with the RTL
of commit d57e468, run of 2026-12-21) passed 15 of its 16 runs with the three assertions. The run
``errors`` failed on its abort sweep, which places aborts at ``hclk`` edges and at the ratio of
13.333 to 7.5 ns never reaches some of the offsets that it needs. Release 1.3's RTL fails it in the
same way at 7.5 ns, and seeds 3, 5 and 6 passed the whole test on the grade's RTL before activity
and column were registered (commit 1e7ff26), so it is a limit of the bench at this period, which is
open.

The loop stays four cycles. The registers add no stage, and the decode stage ends at the same edge
with the same values as in release 1.3, so nothing at the ports changes its cycle timing. Built as
sign-off builds the bench, release 1.3's RTL and the grade's RTL of commit 1e7ff26 gave the same
logs, times and cycle counts included, in all twelve tests at 7.5 ns with seed 1. That comparison
has not been repeated since the activity and column were registered.

Crossing timing at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.3's crossing unchanged. The argument of "Crossing timing after a reset"
takes Tc = 7.5 ns and Th = 13.333 ns, but it also takes ``armed`` to clear at R and the crossing
paths to take no time. These delays were measured on the grade's routed layout at the slow corner,
with OpenROAD's extraction as sign-off extracts it:

=========================================================  =======  ==================================
path                                                       delay    static timing bound
=========================================================  =======  ==================================
``rst_n`` to the reset pin of ``u_core_reset.stage2``      0.31 ns  sign-off, 3.0 ns from the mean
                                                                    clock arrival (2.23 ns)
output of ``u_core_reset.stage2`` to the reset pin of      3.02 ns  sign-off, 4.0 ns from its clock
``u_crossing.armed`` (core reset tree)                              pin, clock-to-output included
``armed`` to the first stage of ``u_armed_sync``, from     0.50 ns  sign-off, 2.0 ns
its clock pin
``unarmed`` to the first stage of ``u_unarmed_sync``,      0.35 ns  sign-off, 2.0 ns
from its clock pin
=========================================================  =======  ==================================

With the reset-to-output of the two flops, ``armed`` clears Da = 4.1 ns after R, and not at R. The
flow's constraints bound each crossing path and the ``rst_n`` path by 7.5 ns only. Sign-off also
reads the bounds of the last column in the functional mode (``constraints/cabac_133_signoff.sdc``,
design review G-1), each with ``-ignore_clock_latency``: 7.0 ns for the reset to ``armed`` and 2.0 ns
for each level, which is the case that the reset-delay bench passes (verification document). The
counts below hold with the measured delays, and each names the condition that it needs.

After a short core reset pulse the steps take these times:

====  ===============================================================  ==================================
step  event                                                            time or ``hclk`` edge
====  ===============================================================  ==================================
1     ``armed``, ``ack``, ``busy`` and the core half's synchronizers   R + Da, with Da about 4.1 ns
      are cleared
2     the fabric half sees ``armed`` low                               R + Da + 13.3 ns to
                                                                       R + Da + 26.7 ns
3     edge E: ``request`` and ``fabric_alive`` fall, ``unarmed``       third edge after R, or the fourth,
      rises, and the AHB slave answers ERROR from E + 1                R + Da + 26.7 ns to
                                                                       R + Da + 40 ns
4     the core half's synchronizers sample again                       third ``clk`` edge after
                                                                       R + w + 0.31 ns, later than
                                                                       R + w + 15.3 ns
5     the core half sees ``unarmed`` high and ``request`` low          E + 7.85 ns to E + 15.35 ns
6     ``armed`` rises                                                  E + 15.35 ns to E + 22.85 ns
7     the fabric half samples ``armed`` high (``armed`` reaches        edge E + 2, seen after E + 3
      ``u_armed_sync`` by E + 23.35 ns, before edge E + 2 at
      E + 26.7 ns)
8     ``fabric_alive`` and ``fabric_ready`` rise                       edge E + 4
9     first address phase taken as a core access                       edge E + 5, the eighth after R or
                                                                       the ninth (R + Da + 93.3 ns to
                                                                       R + Da + 106.7 ns)
====  ===============================================================  ==================================

E is the third ``hclk`` edge after the cleared ``armed`` reaches ``u_armed_sync``. An ``hclk`` edge
less than Da after R, plus the wire into ``u_armed_sync`` and its setup, still samples ``armed``
high. When the first edge after R does, E is the fourth edge after R. A late resolution needs an
``hclk`` edge inside the aperture at that time, and E is then three periods after that edge. E is
therefore at most R + 3 Th + Da plus the wire, the setup and the aperture, about R + 44.5 ns, and
never later than the fourth edge after R while that sum stays below Th.

Step 7 has 2 Th - 3 Tc = 4.17 ns, against 1.67 ns in release 1.3, for the slower of the ``unarmed``
and ``request`` paths into the core half and the ``armed`` path into ``u_armed_sync``, each with its
setup. The ``unarmed`` and ``armed`` paths take 0.35 and 0.50 ns, and the ``request`` path was not
measured. A late resolution at the core half's first sample after E, or a split of ``request`` and
``unarmed`` between two ``clk`` cycles (the fourth bullet of that section's list), needs a ``clk``
edge at E plus the path, and the core half then arms by E + 3 Tc plus the slower path, inside the
same bound. While the sum stays below 4.17 ns, the first core access answered OKAY after a short
pulse has its address phase at ``hclk`` edge E + 5, the eighth edge after R or the ninth, as in
release 1.3. The ninth comes only when the first ``hclk`` edge after R falls within Da and the path
into ``u_armed_sync``. If the paths took more than 4.17 ns together, the fabric half would sample
``armed`` one edge later and the first OKAY could come at the tenth edge after R. Static timing
bounds each path only by 7.5 ns and does not exclude this, so edge 9 as the latest rests on the
measured delays.

The core half's part of the chain, from E to the rise of ``armed``, takes 2 Tc to 3 Tc (15 to
22.5 ns) after the ``unarmed`` path and lies between edge E + 1 at E + 13.3 ns and edge E + 2 at
E + 26.7 ns. Edge E + 1 can sample ``armed`` high for some phases once 2 Tc and the two paths take
less than Th, that is with a core period below 6.67 ns less half of the paths (about 6.2 ns with
the measured ones).

Step 4 is after E, and its first samples see ``unarmed`` high, for every pulse longer than
3 Th - 2 Tc + Da plus the wires and setups of the two paths less the 0.31 ns of the ``rst_n`` path,
about 30 ns with the measured delays. E is at most R + 3 Th + Da plus the path into
``u_armed_sync``, and step 4 is later than R + w + 0.31 ns + 2 Tc. Every pulse of 40 ns or more is
therefore long on the grade while Da and the two paths take less than 15.3 ns together.

The figures of that section, before path delays, move as follows:

=======================================================  =====================  =====================
figure                                                   Tc = 8.333 ns          Tc = 7.5 ns
=======================================================  =====================  =====================
spare of step 7 (2 Th - 3 Tc)                            1.67 ns                4.17 ns
spare of the count from the rise after a long pulse      -1.67 ns               2.5 ns
(3 Th - 5 Tc)
first sample of the core half after the fall (2 Tc)      16.7 ns                15 ns
margin of the ``unarmed`` samples (2 Tc - Th)            3.3 ns                 1.67 ns
request seen by the core half (Tc to 2 Tc, or 3 Tc)      8.3 to 16.7 (25) ns    7.5 to 15 (22.5) ns
core half unarmed after ``hresetn`` falls (4 Tc)         33.3 ns                30 ns
``unarmed`` seen after ``hresetn`` (3 Tc)                25 ns                  22.5 ns
=======================================================  =====================  =====================

The margin 2 Tc - Th is 1.67 ns at 7.5 ns and 3.33 ns at 8.333 ns. The bullet "The core half arms
only on a sample of ``unarmed`` high ..." and the last bullet of that list count it from R, so their
argument assumes that ``armed`` clears at R. In the grade's layout ``armed`` clears about 4.1 ns
after R and ``unarmed`` needs another 0.35 ns into ``u_unarmed_sync``, which is more than the margin
at either period. A core write may then be performed after a short core reset and still be answered
with ERROR at 7.5 ns, when ``armed`` clears late and the fabric half's request rises at the second
``hclk`` edge after ``armed_seen`` rises (design review, G-1). A timed model with the measured
delays reached this case at both 7.5 and 8.333 ns, and an RTL bench with an explicit delay in the
core reset tree is being written to settle it. G-1 is an open finding. The crossing has not been
changed for it, and neither the case nor its absence is proven.

After ``hresetn`` the core half is unarmed 30 ns after the fall, before the fabric half acts again
at least 40 ns after it, and it sees ``unarmed`` high within 22.5 ns of its rise, before ``linked``
rises 26.7 ns after it. The first address phase after ``hresetn`` stays at ``hclk`` edge 10. These
figures leave out the path delays after ``hresetn``, which were not measured.

A review of the plan gave the first core access answered OKAY on this grade at ``hclk`` edge 6 or 7.
That holds only for the count from the rise of ``rst_n`` after a long pulse. The core half then arms
at the fifth ``clk`` edge after the rise has passed the 0.31 ns to ``u_core_reset``, 30.3 to
37.8 ns after the rise. The fabric half samples ``armed`` at the first ``hclk`` edge after it
reaches ``u_armed_sync`` and takes the first core address phase three edges later. That is edge 6
or 7 counted from the rise whenever the ``rst_n`` path and the ``armed`` path with its setup take
less than 3 Th - 5 Tc = 2.5 ns together, which the measured 0.31 and 0.50 ns do. Release 1.3 has
6, 7 or 8. Static timing bounds each of the two paths only by 7.5 ns, so it does not exclude edge 8.
After a short pulse the edge is set by the fabric half's steps after E and is the eighth ``hclk``
edge after the fall, or the ninth. For example, a pulse of 1 ns that has no ``hclk`` edge in it
gives its first access answered OKAY at the eighth edge after both the fall and the rise, or at the
ninth when the first ``hclk`` edge comes within about 4.1 ns of the fall, and never at edge 6 or 7.

These edges are derived from the protocol and the measured delays. The block bench at 7.5 ns checks
the count from the rise only against release 1.3's bounds (edges 6 to 8). The crossing injection
bench also runs at 7.5 ns (``make grade133-crossing-inject``), but it counts no edges and clears
``armed`` at the fall of ``rst_n``, as every RTL bench of the project does. No bench checks these
counts at 7.5 ns or any outcome with the delay of the core reset tree, which is open.

RTL freeze
----------

The RTL was frozen at commit 86a454e. A second review of the plan then found five faults in resets,
room flags and stops (design review, DR-12 to DR-16), and the RTL was changed for them in commit
061f800, which is the frozen RTL from then on. An RTL change needs a reason from a report, a
review or a failing test. The outline did not change. The routed layouts of the changed RTL
measure:

=========  =======================  =======================  ============================
outline    die (um)                 core (um)                utilization (specification)
=========  =======================  =======================  ============================
base       2,211.84 x 1,384.32      2,209.92 x 1,379.70      48.8%
reduced    2,211.84 x 1,301.16      2,209.92 x 1,296.54      56.1%
=========  =======================  =======================  ============================

Utilization is standard-cell area with the clock tree and repair buffers, fill excluded, over the
core less the macros (1,479,351 um2) and the keep-out's part of the core, from the floorplan check
on the routed layouts of commit 061f800 (build folder flow3). At the first freeze the same check
gave 50.1% and 56.0%.
