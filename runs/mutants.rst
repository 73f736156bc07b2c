Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench
must catch 26 and 14. Runs with ``--only lock,design,bench,coverage,mutants``:

==============================  =======================  ==============  ==================
run                             commit                   all (need 26)   control (need 14)
==============================  =======================  ==============  ==================
first draw                      86a454e                  22              15
column race, zero-word ends     7dc4746                  25              15
abort race                      118821a                  25              16
second review changes           061f800 (bench f0eeafe)  27              16
abort sweep                     942339e                  28              17
==============================  =======================  ==============  ==================

The first attempt at a mutant run stopped before any mutant, because the netlist that the check
reads through the synthesis front end failed the bench with no mutant on. Writes to part-selects
at run-time positions in the sequencer became shifts at negative offsets there, which the RTL
simulator evaluates wrongly; the sequencer now writes those fields at constant positions (commit
86a454e), and 2,000,000 random vectors showed the old and new RTL equal.

Three survivors of the first draw were caught by new bench phases: a slice-end record released
with its last word unread (zero-word slice ends), the sequencer's error-select term (a race of
two threads' first words) and the first subtract of the column divider (first_mb above 8192 in
a picture one macroblock wide). The abort race caught the control mutant that let an abort and a
record release in the same cycle.

The five survivors over all modules were each worked through against the ports:

========================================  =====================================================
mutant                                    why no port shows it
========================================  =====================================================
rotation.v, ``decode_thread`` not reset   its old value lasts one edge after release, while
                                          every valid bit is low
cdc_handshake.v, core_start inverted in   the held address is stable for two clk edges before
the address capture                       it is captured, so either edge takes the same value
context_init.v, idle term stuck at 1      only hands the engine over within the first three
                                          cycles of an initialization; two starts cannot come
                                          that close through the AHB crossing
reset_sync.v, crossing core-half stage1   the crossing leaves a core reset one clk edge early;
not reset                                 the first OKAY edge moves from 7 to 9 to 7 to 8, inside
                                          the documented range (60 release phases swept)
thread_state.v, ``phase`` not reset       a start clears it before use
========================================  =====================================================

The check's proof engine did not settle them within its time on a design of this size, so they
stay survivors. A run with the time-outs ten times longer (``patience = 10`` in a scratch copy of
the configuration, 8 minutes for the mutant check) left the same five. The miss (25 of 30, bar 26) was listed in ``signoff/pending``. Narrowing the
documented first-OKAY range per clock phase would expose the reset_sync mutant, but the interface
would then promise a phase-exact edge that firmware cannot use, and that was not done.

Draw of the second review changes
---------------------------------

The RTL changes of the second review (crossing resets, room flag, stops, ``TABLE_VALID``) give a
new draw. With the bench of commit f0eeafe it catches 27 of 30 over all modules and 16 of 20 in
control logic, so both bars are met and the pending row was removed (``--only
lock,design,bench,coverage,mutants``, 6 min 26 s). The survivors:

=====================================================  =========  ==========================================
mutant                                                 draw       why no port shows it
=====================================================  =========  ==========================================
rotation.v, ``decode_thread`` not reset                all        as above
cdc_handshake.v, ``core_start`` inverted in the        all        as above
address capture
context_init.v, idle term stuck at 1                   all        as above
rotation.v, ``read_start`` not reset                   control    its value is used only together with the
                                                                  valid bit of its stage, which is reset
thread_state.v, ``words`` not reset                    control    a start clears it, and with a stale value
                                                                  an idle thread loads nothing before that
thread_state.v, ``fetching`` not reset                 control    a word fetched across the reset lands in
                                                                  the window of an idle thread, which the
                                                                  next start clears
rotation.v, ``read_killed`` stuck at 0                 control    needs an abort in the one cycle in which
                                                                  the thread's bin is in the read stage;
                                                                  the bench aborts threads that wait for
                                                                  data or have stopped, not ones that
                                                                  decode at full rate
=====================================================  =========  ==========================================

These reasons come from reading the RTL, and the check's proof engine did not settle the mutants.

The ``read_killed`` survivor was reachable, and the abort sweep of the ``errors`` run now catches
it. Mid-slice the surviving bin reaches the select stage after the sequencer of the aborted thread
has been cleared, so it sends no word, and the next start clears what it wrote into the thread's
engine and contexts. Only an abort that meets the engine initialization in the read stage leaves a
trace at the ports: the bin still starts the sequencer, which moves ``CurrMbAddr`` to the aborted
slice's first macroblock. The sweep aborts a thread at 14 consecutive cycles around the engine
initialization in each slot group and checks that a later abort never leaves the slice less far
on. With a copy of ``rotation.v`` in which ``read_killed`` is 0, ``errors`` fails in all four slot
groups (seeds 1 to 3); the unchanged RTL passes on seeds 1 to 5. In the same draw the sweep also
catches the ``context_init.v`` idle term, only because that mutant delays a slice's start past
the end of the sweep's window in one slot group, which is a side effect and not a check of context
initialization.

The draw with the sweep (``--only lock,design,bench,coverage,mutants`` in a checkout of commit
57eb9d5 with the sweep added; the mutant check took 612 s) catches 28 of 30 and 17 of 20. Survivors: ``rotation.v``
``decode_thread`` and ``read_start`` not reset, ``cdc_handshake.v`` ``core_start`` inverted in the
address capture, ``thread_state.v`` ``words`` and ``fetching`` not reset.

Review draws of release 1.1
---------------------------

The draw with the default seed, in every sign-off run of release 1.1, fell on no line of the
change. To see the change among the mutated lines, other draws were run on the patched copy
(commit 2255b6b, ``signoff run signoff/cabac_eco.toml --only design,mutants --seed N``, seeds 1 to
4, two at a time with 7 threads each, about 8 minutes a draw; seeds 5 and 6 were planned and
cancelled for time). Every draw was kept:

====  =================  =================  ==========================================
seed  all modules        control            verdict
====  =================  =================  ==========================================
1     25 of 30 (83%)     18 of 20           FAIL: all modules under the bar of 26
2     27 of 30           16 of 20           PASS
3     26 of 30           17 of 20           PASS
4     24 of 30 (80%)     18 of 20           FAIL: all modules under the bar of 26
====  =================  =================  ==========================================

Only seed 4 fell on the change: ``fabric_addr[4:0] == 5'h0C`` stuck at 1 in the fabric half's
decode (control draw), caught by the ``p_small`` run: "write of 00018200 to 0200 answered
ERROR", a write of thread 0's PARAM0 flagged as an undefined command.

Two of the four draws fail the bar over all modules, so the bench's score sits near the bar and
the pass with the default seed does not hold for every draw. The survivors lie in release 1.0's
RTL, not in the change, and none has a better test yet. They are listed here as open:

====  ===========================================================================================
seed  survivors (file and line of the patched copy, as the check prints them)
====  ===========================================================================================
1     ``core_regs.v:153`` ``thread_idle[0]`` stuck at 1 in the start copy;
      ``sram_1p_256x64.v:38`` ``~we`` stuck at 1 (line buffer read done);
      ``cdc_handshake.v:104`` ``hold_write`` inverted;
      ``seq_step.v:1295`` constant bit in ``n_shape = 2'd3``;
      ``thread_state.v:277`` ``end_loaded`` never reset;
      control: ``context_init.v:141`` ``write_valid`` never reset,
      ``thread_state.v:185`` ``pending`` stuck at 0 in the buffer read
2     ``thread_state.v:68`` ``~abort_taken`` stuck at 1; ``sram_1p_256x64.v:38`` ``~we`` stuck at 1;
      ``neighbour_store.v:49`` ``read_column0[6]`` stuck at 0;
      control: ``thread_state.v:95`` error code bit 2, ``cdc_handshake.v:88`` ``~echo_seen``,
      ``ahb_slave.v:99`` constant in the ``core_lost`` branch, ``thread_state.v:245``
      ``start_taken | releasing`` stuck at 0
3     ``seq_step.v:1189`` ``eq1[0]`` inverted; ``core_regs.v:268`` bit 28 of a constant in the
      PARAM0 read word; ``clock_gate.v:8`` test enable stuck at 1 (context store capture gate);
      ``sram_2p_512x32.v:55`` ``read_done`` stuck at 1;
      control: ``thread_state.v:245`` ``start_taken`` stuck at 0, ``core_regs.v:51``
      ``request_taken`` never reset, ``cdc_handshake.v:105`` ``fabric_start`` stuck at 1
4     ``se_out.v:32`` ``push`` stuck at 1 in a clock gate enable; ``context_store.v:17``
      ``init_write`` stuck at 1; ``clock_gate.v:8`` ``read_done`` stuck at 1 at a gate;
      ``thread_state.v:204`` bit 25 of a constant; ``seq_step.v:1554`` ``c < level_from`` stuck
      at 1; ``thread_state.v:145`` ``error_pending`` set value stuck at 0;
      control: ``thread_state.v:324`` ``write_count[3]`` stuck at 0, ``rotation.v:137``
      ``~kill[g]`` stuck at 1
====  ===========================================================================================

Some of these may change no output (clock gate enables that only save power, a RAM's pins while
idle), but the check's proof engine did not settle them and they were not worked through against
the ports.

Survivors of the review draws
-----------------------------

The review draws of release 1.1 (seeds 1 to 4, section above) were answered with better tests, and
the same four seeds were drawn for the first time on release 1.0's RTL (``signoff run
signoff/cabac.toml -D variant=base --only design,mutants --seed N -j 4``, commit b2bb3f7, before
any new test). They draw the same mutants as the patched copy, since the draw follows each
expression's own text: only lines of ``cdc_handshake.v`` and ``core_regs.v`` that the patch moves
carry other numbers. Release 1.0's draws gave the
same figures as the patched copy's: seed 1 25 of 30 and 18 of 20 (FAIL), seed 2 27 and 16, seed 3
26 and 17, seed 4 24 and 18 (FAIL).

Every survivor of the eight draws, with the test that now catches it or why no test can. "Caught"
was seen on the draws' own mutant benches rebuilt with the new bench file (``+signoff_mutant=N``),
and then in the draws of the table below. The thread or instance is part of the mutant: the check
mutates one instance of a module. File and line are release 1.0's, with the patched copy's line in
brackets where it differs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 50 37

   * - seed
     - draw
     - mutant, as the check prints it
     - answer
   * - 1
     - all
     - ``core_regs.v:152`` (153): ``u_core.thread_idle[0]`` stuck at 1 in ``thread_start[g] &
       thread_idle[g]``, in the logic of ``u_core_regs.thread[0].copied``
     - caught, ``b_small``: START refused in state 2 after PARAM0 to PARAM2 took another slice's
       values; the copied values break slice 0 of thread 0 at word 69
   * - 1
     - all
     - ``sram_1p_256x64.v:38``: ``~we`` stuck at 1, in the logic of
       ``u_sequencer.thread[0].u_neighbours.u_line_buffer.read_done``
     - equivalent, argument A
   * - 1
     - all
     - ``cdc_handshake.v:95`` (104): ``u_crossing.hold_write`` inverted
     - caught, ``i_small``: clock ratios. The check inverts the register's output, which also feeds
       its hold path, so the held flag toggles on every ``hclk`` edge; the core half takes it 2 to 3
       ``clk`` edges after the request, which at 75 and 120 MHz is always after one ``hclk`` edge,
       so the value is right. At 20 ns a PARAM0 write is taken as a read.
   * - 1
     - all
     - ``seq_step.v:1295``: bit 0 of a constant inverted in ``n_shape = 2'd3;``, in the logic of
       ``u_sequencer.outcome[0].u_step.part_quadrant.shape``
     - equivalent, argument B
   * - 1
     - all
     - ``thread_state.v:277``: ``u_core.thread[1].u_state.end_loaded`` is never reset
     - equivalent, argument C
   * - 1
     - control
     - ``context_init.v:141``: ``u_core.u_context_init.write_valid`` is never reset
     - equivalent, argument D
   * - 1
     - control
     - ``thread_state.v:185``: ``u_core.thread[3].u_state.pending`` stuck at 0 in ``~pending``, in
       the logic of ``buffer_read``
     - open, argument E: reachable in a narrow timing window that no run places
   * - 2
     - all
     - ``thread_state.v:68``: ``~abort_taken`` stuck at 1, in the logic of
       ``u_core.thread[2].u_state.releasing``
     - caught, ``b_small``: abort race of threads 0 and 2; with the record and the abort in the same
       cycle the thread pops the record, sets its done bit and stays in state 4
   * - 2
     - all
     - ``sram_1p_256x64.v:38``: ``~we`` stuck at 1 in ``en & ~we``, in the logic of
       ``u_sequencer.thread[2].u_neighbours.u_line_buffer.read_done``
     - equivalent, argument A
   * - 2
     - all
     - ``neighbour_store.v:49``: ``u_sequencer.thread[1].u_neighbours.read_column0[6]`` stuck at 0
     - caught, ``b_small``: slice from column 64 of a picture 80 macroblocks wide
   * - 2
     - control
     - ``thread_state.v:95``: bit 2 of the value after ``end else if (seq_error) begin`` stuck at 0
       in ``end else if (decode_error) begin``, in the logic of
       ``u_core.thread[3].u_state.state_next``
     - caught, ``b_small``: error code 2 on thread 3; the thread goes to state 1 instead of 5 and
       sends words before its next START
   * - 2
     - control
     - ``cdc_handshake.v:86`` (88): ``~echo_seen`` stuck at 1, in the logic of ``u_crossing.linked``
     - open, argument F
   * - 2
     - control
     - ``ahb_slave.v:99``: bit 0 of a constant inverted in ``end else if (core_lost) begin``, in the
       logic of ``u_ahb_slave.core_wait``
     - open, argument G
   * - 2
     - control
     - ``thread_state.v:245``: ``start_taken | releasing`` stuck at 0 as the condition of ``end else
       if (start_taken | releasing) begin``, in the logic of
       ``u_core.thread[3].u_state.offset_next``
     - equivalent, argument H
   * - 3
     - all
     - ``seq_step.v:1189``: ``u_sequencer.outcome[0].u_step.eq1[0]`` inverted in ``E_LEVEL_SIGN:
       begin``, in the logic of ``u_sequencer.outcome[1].u_step.n_eq1`` (``$mux``, pin A)
     - equivalent, argument I
   * - 3
     - all
     - ``core_regs.v:267`` (268): bit 28 of a constant inverted in ``3'd0: thread_word = {10'd0,
       param0[22*t +: 22]};``
     - open, argument J: the Interface document does not say what PARAM0's unlisted bits read
   * - 3
     - all
     - ``clock_gate.v:8``: ``u_core.thread[0].u_store.u_sram.u_capture_gate.test_en`` stuck at 1 at
       pin SCE
     - equivalent, argument A (the capture register of thread 0's context store then loads in every
       cycle)
   * - 3
     - all
     - ``sram_2p_512x32.v:55``: ``buffer[2].u_buffer.u_sram.read_done`` stuck at 1
     - equivalent, argument A
   * - 3
     - control
     - ``thread_state.v:245``: ``u_core.thread[0].u_state.start_taken`` stuck at 0 in ``start_taken
       | releasing``, in the logic of ``end_loaded_next``
     - equivalent, argument C
   * - 3
     - control
     - ``core_regs.v:50`` (51): ``u_core_regs.request_taken`` is never reset
     - equivalent, argument D
   * - 3
     - control
     - ``cdc_handshake.v:96`` (105): ``u_crossing.fabric_start`` stuck at 1 as the condition of ``if
       (fabric_start) begin``, in the logic of ``u_crossing.hold_addr``
     - equivalent under AHB-Lite, argument K
   * - 4
     - all
     - ``se_out.v:32``: ``u_se_out.push`` stuck at 1 in ``push & (tail == INDEX)``, in the logic of
       ``u_se_out.entry[4].u_entry_gate.en``
     - caught, ``b_small``: output FIFO full. ``b_small``, ``p_small`` and ``skip_runs`` as they
       were never filled the FIFO (at least one entry stayed free), so the entry at the write
       position never held a word
   * - 4
     - all
     - ``context_store.v:17``: ``u_core.thread[0].u_store.init_write`` stuck at 1 in ``init_active ?
       init_write : select_write``
     - equivalent, argument L
   * - 4
     - all
     - ``clock_gate.v:8``: ``buffer[3].u_buffer.u_sram.read_done`` stuck at 1 at pin GATE of
       ``buffer[3].u_buffer.u_sram.u_capture_gate.u_cell``
     - equivalent, argument A
   * - 4
     - all
     - ``thread_state.v:204``: bit 25 of a constant inverted in ``load_zero ? 32'd0 : loaded_word``,
       in the logic of ``u_core.thread[2].u_state.new_word``
     - equivalent, argument M
   * - 4
     - all
     - ``seq_step.v:1554``: ``c < level_from`` stuck at 1, in the logic of
       ``u_sequencer.outcome[0].u_step.go_residual``
     - equivalent, argument N
   * - 4
     - all
     - ``thread_state.v:145``: the value after ``error_pending <= 1'b1;`` stuck at 0, in the logic
       of ``u_core.thread[1].u_state.error_pending``
     - caught, ``b_small``: one-byte slice on thread 1, whose initialization overruns and whose
       first bin needs no further bit
   * - 4
     - control
     - ``thread_state.v:324``: ``u_core.thread[3].u_state.write_count[3]`` stuck at 0 in
       ``read_count_next = write_count;``
     - equivalent, argument O
   * - 4
     - control
     - ``rotation.v:137``: ``~kill[g]`` stuck at 1 in ``decode_valid & (decode_thread == THREAD) &
       ~kill[g]``, in the logic of ``u_core.thread[3].u_state.decode_enable``
     - equivalent, argument P

Arguments, each checked against the ports and the RTL, with no proof by the check's engine:

A. Read capture of a RAM wrapper. The capture register ``rdata`` of ``sram_1p_256x64`` loads the
   macro's ``A_DOUT``, and the kit's model (and the macro) changes ``A_DOUT`` only on an access
   with ``A_REN`` high; the wrapper drives ``A_REN = ~we``, so a write leaves it as it was. A
   capture after a write, or in every cycle (``read_done`` stuck at 1 in ``sram_2p_512x32``, the
   capture gate's enable or its test pin stuck at 1), loads the value that the capture after the
   last read already holds, and captures the next read's data at the same edge as before. The one
   difference is before the first read after power-up, when nothing reads ``rdata``. The check's
   rule for RAM pins while idle did not set these aside.

B. The mutated constant feeds only ``part_quadrant``, in the cycle in which a B_8x8 ``mb_type``
   ends. In that cycle ``n_uses_l0`` and ``n_uses_l1`` are both zero for B_8x8 (set from the
   ``sub_mb_type`` bins later), so the selected bit is 0 whatever the quadrant, and ``n_shape``
   itself (the state field) is not mutated.

C. ``end_loaded`` is 0 whenever the thread is idle: every way back to state 0 passes a release,
   which clears it, and in state 0 nothing sets it (``load_word`` needs a pending word, which only
   reads in states 1 and 2 make). A random value after reset is cleared by the START before any
   use (``start_taken`` has priority over loads), and the window's zero words loaded meanwhile are
   dropped by the same START. The clear at a START is therefore redundant (seed 3, control).

D. Registers cleared one edge after use: ``write_valid`` of context initialization takes
   ``compute_valid`` (reset) at the first edge, and a write needs ``request[g]``, which no thread
   raises in the first cycle after reset. ``request_taken`` takes ``request`` (the crossing's
   reset ``req_valid``, low) at the first edge, and ``request_new`` needs ``request`` high.

E. Without ``~pending`` a thread may read its next buffer word while the previous one waits in the
   capture register. That word is loaded in the next cycle, before the new data arrive, because a
   thread decodes at most once in four cycles. But if the new read is the slice's last word, its
   ``end_read`` is set while the earlier word is loaded, which then is masked as the last word and
   sets ``end_loaded``. This needs the earlier word to arrive late (buffer empty while the thread
   still decodes), the last word right behind it, and the earlier word's capture to meet a decode
   slot of the thread. It is reachable, and no run places it; a test would starve thread 3 near
   a slice end and sweep the arrival of the last two words over four ``clk`` edges.

F. With ``~echo_seen`` stuck at 1 the fabric half links two ``hclk`` edges after its reset without
   waiting for the core half's echo. After a reset longer than about one ``hclk`` period the core
   half has already seen the link low and the echo has fallen, so nothing changes; the bench's
   fabric resets are of that kind or lie where the crossing is idle. A pulse of ``hresetn`` shorter
   than that across a core access that waits (a table access behind context initialization) would
   let the new access meet the core half's old one. The first OKAY edge that the unmutated design
   gives after such a short pulse was not worked out, so the test was not written.

G. With the constant inverted, the AHB slave keeps ``core_wait`` after it answers a lost core
   access (core reset) with ERROR. If the access had not yet been handed to the crossing
   (``issued`` low), the slave hands it over again once the core is ready, as a request with the
   address of the last accepted transfer, and repeats it while no new transfer comes; FABRIC_STAT
   then reads 0 most of the time. The bench's core resets fall after the hand-over. A trial bench
   that queued a PARAM1 write behind a STATUS read, pulsed ``rst_n`` 0.5 ns to two ``hclk`` periods
   after the write's address phase and then polled FABRIC_STAT (which must stay 1 with no access in
   flight) did not catch it on the draw's mutant bench, so that condition was not reached there
   either; it led to the finding below.

H. At a START the offset need not be cleared: the first bin of every slice is the engine's
   initialization (``init_pending`` forces ``KIND_INIT``), which sets the offset from the window
   (``other_offset = read_front[15:7]``) without reading the old one.

I. The mutated input is pin A of the ``value == 1`` multiplexer, the value of ``n_eq1`` when the
   decoded level is greater than 1. Such a level also makes ``n_gt1`` non-zero, and from then on
   the block's contexts take ``gt1`` and never ``eq1`` (``level_increment``), until the next block
   clears both.

J. The Interface document lists PARAM0's fields (bits 21:0) and does not say what bits 31:22 read;
   the bench checks the defined bits only. The mutant changes ``ahb_hrdata`` of a PARAM0 read, so
   it is not equivalent, but no test follows from the specification as written. If the Interface
   document said that unlisted bits read 0 (as it says of TABLE_VALID), the register check of
   ``i_small`` would catch it with its masks widened.

K. ``hold_addr`` follows ``fabric_addr`` in every ``hclk`` cycle instead of at the request. The AHB
   slave changes ``fabric_addr`` only when it accepts a transfer with ``ahb_hreadyout`` high, which
   it holds low from the core access's address phase to its answer, and the core half takes the
   held address at most three ``clk`` edges (25 ns) after the request rises, long before that
   answer. A fabric reset can cut the access short, but ``hresetn`` is released just after an
   ``hclk`` edge, so the slave's first address after it is taken two ``hclk`` edges (26.7 ns) or
   more after the request rose, when the core half has already taken the held address or never
   will.

L. During state 1 the thread's context store is written in every cycle. Before the thread's own
   pass the written words are those of another thread's pass or the last word of a pass, which the
   own pass writes again (it writes contexts 0 to 459 in order, and its last write and ``done``
   fall in the cycle before state 2); after an abort in state 1 the next START initializes all
   contexts again. Contexts are read only in state 2.

M. The mutated zero word is loaded into the window only after the slice's last word, so its bits
   lie beyond the slice data; a bin that consumes one of them overruns (``valid_left``), sends no
   word and stops the thread with error code 1, and an engine initialization that reads one sets
   ``error_pending``, which stops the next bin whatever it decodes.

N. At ``E_LEVEL_SIGN`` the coefficient just decoded is cleared from ``n_significant``, and levels
   are decoded from the last significant coefficient downwards, so every remaining candidate lies
   below ``level_from``. The comparison is redundant.

O. With bit 3 of ``write_count`` dropped while a stopped slice's words are discarded, the read
   count lags the write count by up to 8 words until the slice-end record arrives. The release then
   sets the read count from the record's address (``read_count + (record_addr - read_count) + 1``),
   which gives the same value, because the record lies at or beyond the write count; the room flag
   counts 504 or more free words meanwhile, above its margin of 17.

P. ``decode_enable`` of thread 3 is not killed in the cycle of an abort, so the bin in the decode
   stage still updates the thread's engine and window. The abort moves the thread to state 4, whose
   release (or the next START) clears them, and the sequencer's stages are killed separately
   (``select_valid``, ``select_live``), so no word and no context changes.

Draws
~~~~~

The draws with the new tests, ``--only design,mutants`` (the default draw of release 1.0's
configuration as CI runs it, ``--only lock,design,bench,coverage,mutants``), two at a time with
``-j 4`` each:

====  =======  ===============  ===============  =======  =================================================
seed  config   all modules      control          verdict  commit (bench), mutant check time
====  =======  ===============  ===============  =======  =================================================
1     base     25 of 30 (83%)   18 of 20         FAIL     b2bb3f7 (before the new tests), 611 s
2     base     27 of 30         16 of 20         PASS     b2bb3f7, 508 s
3     base     26 of 30         17 of 20         PASS     b2bb3f7, 651 s
4     base     24 of 30 (80%)   18 of 20         FAIL     b2bb3f7, 666 s
1     ECO      27 of 30         18 of 20         PASS     180c3e4 (see below), 1,058 s with -j 3
4     ECO      26 of 30         18 of 20         PASS     180c3e4 (see below), 1,105 s with -j 3
1     ECO      27 of 30 (90%)   18 of 20 (90%)   PASS     352f91a, 580 s
1     base     27 of 30 (90%)   18 of 20 (90%)   PASS     352f91a, 599 s
2     ECO      29 of 30 (97%)   17 of 20 (85%)   PASS     352f91a, 586 s
2     base     29 of 30 (97%)   17 of 20 (85%)   PASS     352f91a, 475 s
3     ECO      26 of 30 (87%)   17 of 20 (85%)   PASS     352f91a, 756 s
3     base     26 of 30 (87%)   17 of 20 (85%)   PASS     352f91a, 687 s
4     ECO      26 of 30 (87%)   18 of 20 (90%)   PASS     352f91a, 647 s
4     base     26 of 30 (87%)   18 of 20 (90%)   PASS     352f91a, 604 s
none  ECO      28 of 30 (93%)   17 of 20 (85%)   PASS     352f91a, 751 s
none  base     28 of 30 (93%)   17 of 20 (85%)   PASS     352f91a, with lock, design, bench and coverage
                                                          (lines 99.62%, branches 98.8%), 916 s
====  =======  ===============  ===============  =======  =================================================

"ECO" is ``signoff/cabac_eco.toml`` on the patched copy (``make eco-source`` at the commit), "base"
is ``signoff/cabac.toml -D variant=base`` on release 1.0's RTL. The draws of 352f91a ran two at a
time with ``-j 4`` each while other runs loaded the machine; both bench checks of that commit pass
(``signoff run signoff/cabac.toml -D variant=base --only lock,design,bench`` and ``make
eco-bench``), with the same figures as before (``bench_bin_slots_per_mille`` 972). The two ECO draws
of 180c3e4 used that commit's bench and the patched copy built at 38fef6e, whose bench file is the
same; while they ran, the ``b_small`` case in the work tree also gained the two short slices of
352f91a, which that bench leaves out (a last slice marked for a race is not decoded in traffic).

Seeds 3 and 4 stand at the bar, 26 of 30, and every survivor of them over all modules is
equivalent by the arguments above or, for the PARAM0 constant (J), needs the Interface document to
say what the unlisted bits read.

The bench of 352f91a also passes the gate-level check on the synthesized netlists of both
configurations (``--only gatesim``, every run from three random starts and from all ones). Its part
on the final netlists did not run, because this build has no layout.

The mutant check stops a run after 14 s of CPU (``ulimit -t 14`` in its run scripts). In the
unmutated runs of the ECO draws of 352f91a, ``errors`` of the patched copy took 7.6 to 13.3 s of
CPU, and of release 1.0 7.2 to 9.1 s, as the machine's load varied; all twelve runs of the ECO draw
with seed 2 took 35.4 s together. The new phases are in ``b_small`` (1.8 s there, 1.1 s before),
``i_small`` (1.2 s, 1.0 s before) and, through the ``b_small`` case, ``reset_fabric`` (1.5 s, 1.0 s
before); ``errors`` was not changed.

Survivors left
~~~~~~~~~~~~~~

With the new tests the draws of 352f91a with seeds 1 to 4 leave 22 survivors, the same in both
configurations, and the default draws the five of the section "Draw of the second
review changes" (``decode_thread``, ``read_start``, ``words`` and ``fetching`` never reset, and
``core_start`` inverted in the address capture), which were argued there:

* equivalent by argument, not proved by the check: A (five, RAM capture), B, C (two), D (two), H,
  I, K, L, M, N, O, P;
* reachable, with no test yet: E (``pending`` of thread 3, seed 1 control), F (``~echo_seen``,
  seed 2 control), G (``core_lost`` constant, seed 2 control);
* not specified: J (PARAM0 bit 28 read, seed 3).

A finding from the work on G: a core register write that waits in the AHB slave behind another core
access and meets a core reset can be done by the core after the reset and still be answered ERROR.
In a trial bench outside the repository (a STATUS read and a PARAM1 write queued back to back,
``rst_n`` pulsed for 3 ns at 0.5 ns to two ``hclk`` periods after the write's address phase, ten
trials), PARAM1 held the written value after the reset, with the write answered ERROR, in 1 of 10
trials with the run's own seed and in 2 of 10 with seed 4, and in none with seeds 1, 2, 3, 5 and 6.
A trace of the first (pulse 0.5 ns after the write's address phase, while the crossing still
finished the read) shows the path: the pulse clears the core half, including its acknowledge, so the
fabric half, which still sees the core half armed through its synchronizer, starts the waiting write
at the second ``hclk`` edge; its request stays high for one ``hclk`` period, until the synchronizer
shows the core half unarmed. The core half leaves reset two ``clk`` edges after ``rst_n`` rises,
arms itself again while its own synchronizer still shows the request low, then sees the request and
performs the write (address 0x0204), while the slave, seeing the core half lost, answers ERROR. The
Interface document says that a write answered ERROR there was done before the reset, which cleared
it, or not at all. Only release 1.0's RTL and PARAM1 writes were tried; a START so queued is refused
anyway, since the reset clears TABLE_VALID. FABRIC_STAT stayed 1 after the core was ready in every
trial. This is listed as design review item E-8; the bench does not check it.

The E-8 fault is fixed in release 1.3 of the tapeout outline, whose bench checks it (verification
document, Release 1.3 bench).

Draw of release 1.3
-------------------

The twice-patched RTL of release 1.3 gets its own default draw, which differs from release 1.2's
because the RTL does. In the sign-off run with ``--record`` of the metal change (run record
"Metal-only change of release 1.3") it caught 26 of 30 mutants over all modules, exactly the bar,
and 17 of 20 in control logic. Six survivors are those of the draws above and keep their
arguments: ``decode_thread``, ``read_start``, ``words`` and ``fetching`` never reset,
``thread_state.v:277`` ``phase`` of thread 3 never reset, and ``core_start`` inverted in the address
capture. The seventh is new, ``sync_cell.v:11``: the first stage of the crossing's link
synchronizer never reset. It lets the core half see the link one clk edge early after a core reset,
but the core half arms only once ``unarmed_seen`` is high as well, and that synchronizer is reset,
so arming and the first OKAY keep their edge. Only the link echo rises one edge earlier, which
matters only after a fabric reset. This argument comes from the RTL, with no run or proof, and no
test catches the mutant. The draw fell on no new line of release 1.3; the planted faults of the
configuration and the crossing injection bench stand in for those lines.
