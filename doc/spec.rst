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

A start clears the window and the error code. In state 2 the first issued slot is the engine
initialization, and ``seq_start`` is given in its select cycle. States 3 and 4 release every
buffer word up to and including the head record's word (``rd_count`` moves past it unless the word
was already read), pop the record and clear the window. While the head record has not arrived,
they move ``rd_count`` up to ``wr_count`` in every cycle in which a word has been written, so a
stopped slice never fills the buffer and always reaches its record. State 5 holds the buffer. A slice therefore starts at the word after
the previous slice's last word, and bits of a queued later slice are never taken.

Context initialization
~~~~~~~~~~~~~~~~~~~~~~

``context_init`` serves the threads in state 1 in turn, starting after the thread it served last.
It reads table words 0 to 459, one per cycle, picks lane 0 for I slices and lane
``cabac_init_idc + 1`` otherwise, and writes the thread's contexts through port A of its context
store three cycles after each read. A thread takes 463 cycles, and the next thread starts when the
previous one has drained. A thread that leaves state 1 is dropped at once.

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
