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
