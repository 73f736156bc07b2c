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
