Verification
============

Testbench
---------

The testbench ``tb/cabac_tb.sv`` (module ``cabac_tb``) checks the block at its ports. It places
``cabac_top`` as ``dut`` with its default parameters and plays the parts of the chip around it: the
DMA on the slice-data stream, the firmware on AHB-Lite and the reconstruction pipeline on the
syntax element link. Every syntax element word is compared with the words that the reference
model expects. The testbench was written from the Interface document, by an author who did not
write the RTL, and the abort sweep also draws on the bin loop of the Specification document. It
uses no DPI, writes no file and reaches nothing inside ``dut``.

Each run is one ``+test=NAME`` and reads one case from ``tests/cases``, so it is started from the
repository's top folder. A run ends with ``BENCH PASS``, or with a line that gives the first fault
followed by ``BENCH FAIL``. A few checks, named below, record their first miss and fail the run only
at its end, so that the checks after them still run. Every run has a watchdog and prints
``FIGURE cycles N``, the core cycles from time zero to its end.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` has the period given by ``+period_ns`` (8.333 ns in sign-off) and ``hclk`` a period of
13.333 ns, started at a random phase to ``clk``. Both resets are asserted together at the start.
``rst_n`` is released at a random time between 40 and 120 ns. ``hresetn`` is released 0.5 to 2 ns
after the first rising edge of ``hclk`` that follows a random time between 40 and 80 ns, because the
fabric releases it synchronously to ``hclk``. Every later release of ``hresetn`` in the runs also
falls 0.5 to 2 ns after an ``hclk`` edge, while ``rst_n`` is released at any point of either clock.
Both resets are asserted at any point. A transfer that is waiting when ``hresetn`` rises is driven at
once, as by a master that leaves reset together with the slave, so its address phase is taken at
edge 1. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

Firmware
~~~~~~~~

The AHB-Lite master issues single word transfers. Transfers that are queued back to back are
pipelined, and random idle cycles are put between them, with ``ahb_hsel``, ``ahb_haddr`` and
``ahb_hwrite`` changing during the idle cycles. Where a check counts edges, the idle cycles are
left out and each transfer is queued before the one ahead of it is answered. ``ahb_hready`` is the
slave's own ``ahb_hreadyout``, as on a bus with one slave.

The firmware loads the initialization table from the case (1,024 writes), writes 1 to TABLE_VALID,
then runs one slice control per thread:

#. write PARAM0 to PARAM2 of the first slice;
#. write COMMAND = 1 and, while the slice decodes, write the parameters of the next slice;
#. wait for the slice to end, either through ``ahb_irq`` and an IRQ_STATUS read (interrupt runs)
   or by polling STATUS until the thread is idle or stopped and then reading IRQ_STATUS (polling
   runs);
#. clear the status bit of the slice and go on with the next slice.

A slice that the case marks with an expected error stop must end with the error bit, STATUS state
5, the error code of the case and the macroblock address of the error-stop word. The firmware then
writes a START, which must be answered with ERROR and leave STATUS unchanged, aborts the thread and
waits for STATUS state 0. A slice that the case marks as sent without ``tlast`` must leave the
thread in state 2 with no further words once its expected words have arrived. The firmware aborts
it, sees state 4, has the DMA send one closing word (``tkeep`` 4'b1000, ``tlast`` high) and waits
for state 0. An abort must set no status bit.

Slice-data stream
~~~~~~~~~~~~~~~~~

The DMA keeps the room rule of the Interface document. A burst carries 1 to 16 words of one
thread, only its last word may carry ``tlast``, and the DMA sends one burst at a time. Outside the
directed phases the DMA drives the stream at the rising edge of ``clk`` and decides on the flag
value of the cycle that this edge ends. It then starts a burst only when the previous burst of the
same thread ended at least two edges before, so that the sampled flag counts every word of the
thread. In the directed phases it drives 0.5 ns after the edge and decides on the flag of the cycle
in which the burst starts, so a burst can start in the cycle right after the last word of the
previous one was accepted, which is the earliest cycle that the rule allows. In both cases the DMA
model checks, at the edge that ends the first cycle of every burst under the rule, that the flag of
its thread was high in that cycle, so that one sample of the flag never starts two bursts.

Random gaps fall between bursts and inside them, except for the thread of a directed phase. Data
runs ahead of the starts, so later slices of a thread are buffered while an earlier one decodes.
In turn order the DMA serves the threads in rotation. In whole-slice order it sends one whole
slice of one thread before the next slice of the next thread. ``workload`` and ``skip_runs`` also
hold back a ``tlast`` word while four slice ends of its thread are still undecoded.

In ``errors`` two slices are sent with ``cabac_zero_words`` beyond their data, more than the buffer
holds. The words of the tail are zero, and its last word keeps three or four bytes, so that the
zero bytes after the slice data make whole ``cabac_zero_words``.

Three kinds of word fall outside the rule on purpose:

* the words of the flooded thread in ``p_small``, sent without regard to the room flag;
* the first word after the core reset in ``reset_core``;
* one word with ``s_axis_tid`` 4 to 7 in ``i_small`` and ``p_small``, which must be taken and
  must set BAD_TID.

Syntax element link
~~~~~~~~~~~~~~~~~~~

``se_ready`` is always high in ``skip_runs``, low in one cycle of fifty in the throughput runs,
and otherwise changes between phases of 8 to 300 cycles in which it is high with a probability of
0, 20, 50, 90 or 100%.

Checks
~~~~~~

===============================  ======================================================================
item                             check
===============================  ======================================================================
output words                     every word equals the next expected word of its thread, and comes
                                 after the start of its slice; the first difference is reported with
                                 case, thread, slice, word index and both words
link protocol                    ``se_valid`` stays high and ``se_data`` stable until the transfer
stream protocol                  a word sent under the room rule is taken at once, unless the word
                                 before it broke the rule; every burst under the rule starts in a
                                 cycle in which the room flag of its thread is high
room flag (directed phases)      the flag of an idle thread is high in a cycle exactly when, at the
                                 edge before the one that began the cycle, at least 17 words and two
                                 slice-end records were free beyond every word it had taken
core reset                       ``s_axis_tready``, ``s_axis_room`` and ``se_valid`` are low while
                                 ``rst_n`` is low
AHB-Lite responses               ERROR takes two cycles, ``ahb_hreadyout`` is low only in a data
                                 phase, fabric registers answer with no wait state, no access waits
                                 longer than 6,000 hclk cycles, ``ahb_irq`` stays low with every
                                 interrupt disabled and during ``hresetn``
first core access after a reset  every core register read before the first OKAY answers ERROR and
                                 every later one OKAY; the first OKAY lies in the range that the
                                 Interface document gives for the reset (a miss fails the run at its
                                 end)
registers (``i_small``)          ID, FABRIC_STAT, SCRATCH, IRQ_ENABLE, PARAM0 to PARAM2 (defined bits),
                                 COMMAND reads 0, STATUS idle, TABLE_VALID (reset value 0, bit 0 read
                                 back, bits 31:1 read 0), a table row written and read back, all
                                 1,024 table words read back after the load
starts and aborts                a START on every thread while TABLE_VALID is 0 (``i_small``,
                                 ``reset_core``) and in states 1, 2, 3 and 5 (``errors``) answers
                                 ERROR and changes neither the state nor the output; an abort of an
                                 idle thread changes nothing
illegal accesses (``i_small``)   22 unlisted addresses, 5 unaligned addresses and every size other
                                 than 2 answer ERROR and change no register
end of run                       every expected word arrived, every thread idle, no status bit left,
                                 BAD_TID set when a bad word was sent
unknown values                   no unknown bit on the control outputs after reset, on ``se_data``
                                 with ``se_valid`` or in read data (four-state simulators)
watchdog                         no output word, stream transfer or register write for 40,000 cycles,
                                 and a limit of 400,000 cycles plus 30 per bin of the case
===============================  ======================================================================

Runs
~~~~

============  ==========  ============  ==========  ==================================================
run           case        feed order    slice end   also
============  ==========  ============  ==========  ==================================================
workload      workload    turn          interrupt   the throughput figures
unequal       workload    whole slice   interrupt   the throughput figures, slice-end queue not
                                                    respected (review finding DR-2)
i_small       i_small     turn          polling     register and illegal-access checks, TABLE_VALID
                                                    and refused starts, table read back, a BAD_TID
                                                    word; clock ratios at the end
p_small       p_small     turn          interrupt   one thread flooded against the room rule, a
                                                    BAD_TID word
b_small       b_small     turn          polling     a START refused in state 2 after PARAM0 to
                                                    PARAM2 took another slice's values; error stops
                                                    on every thread; output FIFO full and the abort
                                                    race of threads 0 and 2 at the end
multislice    multislice  turn          interrupt   a gap before 60% of the ``tlast`` words until the
                                                    thread has gone quiet for 100 cycles, slice-end
                                                    queue filled (DR-1); idle thread 0 filled at the
                                                    edge of the room rule first
skip_runs     skip_runs   turn          interrupt   ``se_ready`` always high, throughput printed (DR-3)
errors        errors      turn          polling     error stops and aborts, each error stop within 16
                                                    cycles per bin plus 8,000 of its start (DR-6); a
                                                    race of two threads' first words; an abort race
                                                    against the slice-end record; the slice-end queue
                                                    of idle thread 0 filled; slices longer than the
                                                    buffer; starts and aborts in every state; an
                                                    abort sweep of a thread decoding at full rate
reset_core    p_small     turn          polling     core reset in mid-traffic, a start refused before
                                                    the table is loaded again, then the whole case
reset_fabric  b_small     turn          interrupt   fabric reset while a table write waits (DR-5)
reset_pulse   i_small     turn          polling     80 short core reset pulses during a START write
                                                    (DR-5), then the whole case with short fabric
                                                    resets across PARAM and START writes
reset_table   i_small     none          polling     80 short core reset pulses during a table write
                                                    (DR-5, DR-11); 240 single-domain resets across
                                                    clock phases, each with core reads up to the
                                                    first OKAY
============  ==========  ============  ==========  ==================================================

The reset runs check the first rising edge at which each port takes a transfer, as the Interface
document gives it in its section Resets, counting edges of the port's own clock from the rise of
the reset input. The ranges for core registers stand in the testbench as named constants.

``reset_core`` asserts ``rst_n`` alone after 20 to 60 words, at a random point of the ``clk``
period. While it is low, ID, FABRIC_STAT (not ready) and SCRATCH (unchanged) must read back, and
STATUS, IRQ_ENABLE, COMMAND and a table word must answer ERROR. After the release:

* the DMA presents a word from ``clk`` edge 1, and it must be taken at edge 4;
* ``se_ready`` is high from edge 1, and no word may come before a thread is started;
* a write to PARAM1 of thread 3 is sampled at ``hclk`` edge 2 and must answer ERROR and change
  nothing;
* core register reads follow until one answers OKAY, as in the table of checks.

TABLE_VALID must then read 0, and a START of thread 0 with the parameters of its first slice must
answer ERROR and leave the thread idle with no output. Twelve table rows must read back unchanged,
because the simulated table keeps its contents, but the firmware loads the whole table again and
sets TABLE_VALID before the case is decoded again from its start.

``reset_fabric`` starts thread 1 while the other threads decode, then writes an unused table row
(500). That write must still be waiting behind context initialization 20 hclk cycles later, when
``hresetn`` is asserted for 40 to 70 hclk cycles. Syntax element words must keep arriving during
the reset, and ``ahb_irq`` must stay low. After the release a SCRATCH write is taken at edge 1 and
an ID read at edge 2, and both must be served. Core register reads follow as in the table of
checks, and the first OKAY must return the value of IRQ_ENABLE written before the reset. SCRATCH
must then read the value written at edge 1, and table row 500 either its old value or the written
one.

``reset_pulse`` pulses ``rst_n`` low for 1 to 10 ns at 80 points from 0.25 ns to 8 hclk periods
after a START write has been taken, one tenth of an hclk period apart, and each time reads STATUS
of the thread once the core is ready again. ``reset_table`` does the same with writes to the
unused table rows 460 to 511, and reads the row back. In both runs:

* TABLE_VALID must read 0 after every pulse, and the firmware sets it again without loading the
  table, so that no START is refused for an unloaded table;
* a write answered before the pulse must answer OKAY;
* a write whose data could not yet have reached the core (one hclk cycle for the write data and
  two ``clk`` edges) must answer ERROR;
* the writes of the sweep must not all answer alike, or the pulses did not cross the answer;
* a START must leave the thread idle, because the reset clears a started thread and the
  cleared crossing cannot start it again;
* a table write must be in the table after OKAY, and after ERROR the row must hold either its
  old value or the written one, since the table keeps a write that the reset's ERROR answers
  (review finding DR-11);
* twelve rows of the table must read back unchanged at the end.

``reset_pulse`` then loads the table again and decodes the whole case, with the fabric reset sweep
below. ``reset_table`` ends with the reset edge sweep.

Directed phases
~~~~~~~~~~~~~~~

Slice-end queue (``errors``). Six copies of the one-word slice 4 are put ahead of the slices of
thread 0. The thread is held idle while the DMA sends its one-word slices, each as early as the
rule allows and ahead of the other threads, and threads 1 to 3 decode their slices. The room flag
of thread 0 must follow the room flag check in every cycle, so it must fall once the flag counts
three slice-end records, and stay low for 2,000 cycles. No word may wait. The thread is then
started and decodes the copies and its own slices. This covers the review case of a slice-end
queue that fills while its thread is idle.

Room rule at the edge (``multislice``). Thread 0 is held idle while the DMA sends it slice 0
(826 words) alone, in bursts of 16 words without gaps, each in the first cycle that the rule
allows, until the flag has stayed low for 64 cycles. The flag must follow the room flag check in
every cycle, no word may wait, and the buffer must then hold at least 496 words of the thread.
The thread is then started and the whole case is decoded. This covers the review case of the room
flag and the DMA burst rule.

Slices longer than the buffer (``errors``). Slice 3 of thread 2 ends normally and is followed by
1,500 words of ``cabac_zero_words``. The thread must be in state 3 while they arrive, read them
away, and set its done bit only after the last of them was taken. Slice 1 of thread 1 ends in an
error stop (code 2) after 24 words and is followed by 1,200 words of ``cabac_zero_words``. Its
abort must be written while less than half of its 1,224 words have been sent, the thread must show
state 4, and it must go idle only after the last word of the slice was taken. In both cases the
next slice of the thread must decode intact and the other threads' output must not change. This
covers the review case of a truncated or unterminated slice, for slices that outgrow the buffer.

Starts and aborts in every state (``errors``). A START is written in state 1 of thread 3 slice 0,
in state 2 of the first of its own slices of thread 0, in state 3 of the long slice of thread 2
and in state 5 of every error stop. STATUS must read the same state before and after the START,
so that the START is known to have fallen in it, and the START must answer ERROR. After slice 2 of
thread 0 (counted in the case) the firmware waits until slice 3 is whole in the buffer and writes
an abort; right after the done bit of slice 3 it writes another. Both must leave the thread idle
with no status bit, and the next slice must decode intact.

Fabric resets across the crossing (``reset_pulse``). When thread 1 has its first slice set up and
the other threads decode, the firmware holds its other accesses back and pulses ``hresetn`` across
36 writes to PARAM0 to PARAM2 of thread 1 and then across STARTs of thread 1, until one START is
done. Each pulse falls 0.25 ns to 12 hclk periods after the address phase of the write, a third of
a period apart, and is released 0.5 to 2 ns after one of the next three ``hclk`` edges. Once
FABRIC_STAT shows the core ready, the firmware reads a PARAM register whose value it knows, which
must return that value and not an answer of the abandoned access, and then the written register:

* a PARAM register must hold its old value or the written one, and the written one if the write
  was answered OKAY;
* a START answered OKAY must have started the thread, and one that did not start it is written
  again at the next offset;
* syntax element words must keep arriving while the other threads decode, and their output must
  stay exact.

This covers the review case of a fabric reset that leaves a live access in the crossing.

Abort sweep (``errors``). Thread 0 decodes its longest slice that ends normally, with every word
but the last in its buffer and ``se_ready`` held high, so that it issues in each of its slots,
while threads 1 to 3 decode their own longest such slices over and over. Each trial writes a START
of thread 0 and then an abort. Both writes are placed on an idle bus and crossing, at an hclk edge
chosen so that the first ``clk`` edge after the write's request edge (the hclk edge after its
address phase) is known. The two writes then take the same number of cycles to reach the thread, so
the distance between these two ``clk`` edges is the distance between the START and the abort in the
core. The START's edge count modulo four (its slot group) fixes the thread's slot against the
START, because the slot counter runs freely from reset. Request edges within 0.3 ns of a ``clk``
edge are not used.

========  ==================================  ===========  =================================
window    aborts after the START (clk edges)  slot groups  position in the slice
========  ==================================  ===========  =================================
first     461 to 474                          all four     engine initialization and first
                                                           bins (context initialization
                                                           takes 463 cycles)
middle    1,061 to 1,074                      one          about 150 bins in
========  ==================================  ===========  =================================

Every offset of a window gets one trial. A trial whose abort cannot reach a free offset is still
run and checked, but not counted. After every abort:

* the thread must show state 4 until the DMA sends the slice's last word, and then state 0, with
  no status bit;
* the words of the slice must be a prefix of its expected words, by the word check, and no word
  may arrive after the thread showed state 4;
* CurrMbAddr must either be unchanged or lie in the slice, and it must have moved if a word came;
* the shortest slice of thread 0 is then decoded whole and must set the done bit. This also moves
  CurrMbAddr away from the first macroblock of the aborted slice before the next trial.

An abort clears the thread's stages in flight in the cycle in which it is accepted, so a later
abort never leaves the slice less far on than an earlier one. After the trials, the results of
each slot group are therefore compared from offset to offset, and a later abort may show neither
fewer words, nor an unchanged CurrMbAddr where the earlier one had moved it, nor a smaller
CurrMbAddr. A miss fails the run at its end. In every slot group the first window must hold both
outcomes, so that it crosses the start of the slice, and in the middle window every trial must
show the slice started. The run prints, for each window and group, whether the slice had started
at each offset and how many of its words came. The windows were placed after a run on the RTL with
a first window of 40 offsets (440 to 479), in which the slice first showed as started 469 to 472
edges after the START, depending on the slot group.

Reset edge sweep (``reset_table``). Each of 60 release points is a release offset and a ``clk``
phase: ``rst_n`` rises at one of 12 points across the hclk period and ``hresetn`` 0.5 to 2 ns after
an hclk edge, and the hclk edge count modulo five sets the ``clk`` phase, since 8 clk periods
last about 5 hclk periods. For each point and each reset alone, core register reads follow each
other on every second hclk edge from edge 1, and again from edge 2, until one answers OKAY. The two
sequences give the first OKAY edge and the last ERROR edge of the point, which must meet the check
of the first core access. The run prints the range of both over the 60 points for each reset.

Phases after the review draws of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These phases were added for survivors of the mutant check's review draws (mutant record, section
"Survivors of the review draws"). The phases at the end of a run follow its traffic and come
before its end checks. The DMA model sends nothing of its own in them, and they script their words.
The runs stay twelve, because the sign-off command allows no more.

Refused START keeps the running slice (``b_small``). While the first slice of each thread decodes,
the firmware polls STATUS until it reads state 2, writes PARAM0 to PARAM2 of the thread with the
values of another slice (another slice type, QP 51 minus the slice's QP, every other field of
PARAM0 inverted, first_mb inverted, a picture one macroblock large and one wide, or two wide where
the slice's picture is one wide) and writes a START. The START must answer ERROR, and the slice must go on with its own parameters, so
every word must still match. The firmware then writes the parameters of the next slice as usual.
A START copies the parameters only when it is taken (Interface document, Core registers).

Error stops on every thread (``b_small``). The case gives every thread, after its two slices, a
slice that passes PicSizeInMbs (error code 2) and a slice of one byte whose initialization reads
past its end (error code 1, the error-stop word alone). The one-byte slice is chosen so that its
first bin needs no bit beyond the first nine, so only the initialization's overrun can stop the
slice before a word is sent. The other directed error stops stand on one thread each in
``errors``.

Upper neighbours beyond column 63 (``b_small``). Every thread decodes a slice that starts at
column 64 of a picture 80 macroblocks wide and covers row 1, so that macroblocks in columns 64 to
79 take their upper neighbours from line buffer columns above 63. The other cases are at most 20
macroblocks wide, and in the workload (120 wide) only the slices of thread 0 are longer than a row,
while those of threads 1 to 3 have 15 to 38 macroblocks.

Output FIFO full (``b_small``). The output FIFO holds eight words and the bin loop issues only
while four entries are free, so it fills only when the last bins in flight all send a word. Every
thread has a slice of 100 skipped macroblocks in which every bin sends a word (``mb_skip_flag`` and
``end_of_slice_flag``). At the end of the run all four decode it again: ``se_ready`` is low until
all four show state 2, then low for 40 cycles in every 53. The FIFO then waits full many times,
with its write position at each entry in turn, and every word must still come out as expected.
Each thread must end idle with its done bit, which the firmware clears.

Abort race of threads 0 and 2 (``b_small``). The abort race of ``errors`` (threads 1 and 3) is run
for threads 0 and 2 at the end of ``b_small``, on a short skipped slice of each with four
``cabac_zero_words``, whose last word is held back. Ten trials send the last word from 4 clk edges
before to 5 after the first clk edge after the abort's request edge, as in ``errors``. The thread
must go idle once the record is in, set the done bit only when the record came first, never set its
error bit, and decode the slice whole afterwards. The sweep must give both outcomes.

Clock ratios (``i_small``). The crossing passes a core access from ``hclk`` to ``clk`` by a
request and acknowledge handshake, so it must work at any ratio of the two asynchronous clocks.
At the end of the run ``hclk`` is slowed to a period of 20 ns and then 31 ns, and at each period
PARAM0 to PARAM2 of every thread are written with random values and read back three times (72
accesses), then ID and FABRIC_STAT are read. This moves the core half's capture of a held access
into other ``hclk`` cycles than at 75 MHz. ``hclk`` then returns to 13.333 ns.

Throughput figures
~~~~~~~~~~~~~~~~~~

A slice is in progress from the cycle in which its START write is placed on the bus to the cycle in
which the firmware reads its slice-done bit. Both ends are counted on the firmware's side, so the
figures include the latency of the crossing and of the interrupt. With ``B`` the bins of the
finished slices (from the case files), ``C`` the sum of their cycles in progress and ``W`` the
cycles from the first start to the last slice done, the runs print:

=====================================  =====================================================
line                                   value
=====================================  =====================================================
``FIGURE bin_slots_per_mille N``       1000 B / (C / 4), four slots to a rotation
``FIGURE bins_per_kcycle N``           1000 B / W
=====================================  =====================================================

``workload`` prints these names. ``unequal`` and ``skip_runs`` print the same figures with the
prefixes ``unequal_`` and ``skip_runs_``. The throughput runs also print, for each thread, its
slices, bins, cycles in progress and words, and for the stream the words sent and the cycles in
which a thread with data to send had its room flag low.

Plusargs
~~~~~~~~

================  ============================================================
plusarg           meaning
================  ============================================================
``+test=NAME``    run, as in the table of runs
``+period_ns=P``  ``clk`` period in ns (sign-off appends it to every run)
``+seed=N``       seed of the testbench's own random numbers; by default taken
                  from the run's name, so every run repeats exactly
``+case=NAME``    another case folder for the run
``+cases=DIR``    another folder of cases
================  ============================================================

Results of the directed phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures come from the runs with their default seeds, on the RTL that refuses starts without
TABLE_VALID and releases the AHB slave with ``hresetn`` itself.

============  ===========================================================================
run           result
============  ===========================================================================
errors        idle thread 0 took 4 one-word slices, and its flag then stayed low; thread 1
              was aborted with 536 of its 1,224 words sent; STARTs refused in states 1, 2,
              3 and 5; both aborts of idle thread 0 ignored; in the abort sweep the slice
              first showed as started 470, 469, 472 and 471 clk edges after the START in
              slot groups 0 to 3, and every abort of the middle window left 17 words
multislice    idle thread 0 took 512 words in 32 bursts of 16 before its flag stayed low
reset_pulse   of 36 PARAM writes, 24 were abandoned by the fabric reset and 32 were done;
              the fifth START, with the reset 18.0 ns after its address phase, was abandoned
              and done; 312 words arrived during the sweep
reset_table   first core register OKAY at hclk edge 6 to 8 after ``rst_n`` (last ERROR at
              edge 5 to 7) and at edge 10 after ``hresetn`` (last ERROR at edge 9), over 60
              release points each
============  ===========================================================================

The edges measured by ``reset_table`` are the ranges that the Interface document gives in its
section Resets (first OKAY at edge 6, 7 or 8 after ``rst_n`` and at edge 10 after ``hresetn``).
``reset_core`` meets the range with its own release point (last ERROR at edge 6, first OKAY at
edge 8).

Each directed check was seen to fail once on a bad input, made as a private copy of the testbench
or of one RTL file outside the repository:

=========================  ==========================================================  ==============================================
check                      bad input                                                   result
=========================  ==========================================================  ==============================================
TABLE_VALID reset value    firmware writes TABLE_VALID before reading it               ``i_small`` FAIL, 0108 reads 00000001
start refused (unloaded)   firmware writes TABLE_VALID before the refused starts       ``i_small`` FAIL, START answered OKAY
TABLE_VALID after rst_n    firmware writes TABLE_VALID before reading it               ``reset_core`` FAIL, 0108 reads 00000001
reload after rst_n         firmware decodes without loading the table again            ``reset_core`` FAIL, START answered ERROR
TABLE_VALID after a pulse  one trial of the sweep without its pulse                    ``reset_pulse`` FAIL, TABLE_VALID reads 1
sweep crosses the answer   TABLE_VALID not set again after each pulse                  ``reset_pulse`` FAIL, 80 of 80 writes ERROR
slave at edge 1            AHB slave reset through the resynchronized ``hresetn``      ``reset_fabric`` FAIL, SCRATCH reads 0;
                                                                                       ``reset_table`` FAIL, ERROR after an OKAY
first core access          the Interface document's present ranges                     ``reset_fabric``, ``reset_table`` FAIL
room flag, queue           previous version of the stream input, whose flag counts     ``errors`` FAIL, flag high with 3 slice
                           no slice-end records                                        ends taken
room flag, timing          flag expected to count the words of the edge before too     ``errors`` and ``multislice`` FAIL
flag at a burst start      DMA deciding on the flag of the cycle before                ``errors`` FAIL, burst started with the flag
                                                                                       low
no word waits              DMA sending idle thread 0 regardless of its flag            ``errors`` FAIL, ``s_axis_tready`` low
buffer filled              expectation raised to 513 words                             ``multislice`` FAIL at 512 words
reading away in state 4    previous version of the thread state                        ``errors`` FAIL, thread 1 stays in state 4
done after the tail        DMA sets ``tlast`` on the last data word of the long slice  ``errors`` FAIL, done before the last word
idle after the tail        the same for the aborted slice                              ``errors`` FAIL, state 4 never seen
refused START              START written once the thread is idle again                 ``errors`` FAIL, START answered OKAY
abort of an idle thread    the next slice started before the abort                     ``errors`` FAIL, its words differ
PARAM done or not          every PARAM write expected done                             ``reset_pulse`` FAIL on an abandoned write
no stale answer            first read compared with the abandoned write's data         ``reset_pulse`` FAIL on the first trial
abort sweep order          copy of the rotation whose read stage keeps a bin when an   ``errors`` FAIL in all four slot groups, the
                           abort arrives (``read_killed`` held at 0)                   slice started after an abort 3 edges before
                                                                                       the first abort that starts it on the RTL
sweep crosses the start    first window 60 edges earlier                               ``errors`` FAIL, slice never started
state 4 until the tail     last word sent before the abort                             ``errors`` FAIL, state 4 never seen
no word after state 4      words of the middle window counted from the START           ``errors`` FAIL, 17 words after state 4
every offset tried         one trial for each slot group                               ``errors`` FAIL, no abort 462 edges after a
                                                                                       START
planned write              address phase planned one hclk edge earlier                 ``errors`` FAIL on the first START
CurrMbAddr and words       CurrMbAddr after the abort read as the one before it        ``errors`` FAIL, 1 word sent, CurrMbAddr
                                                                                       unchanged
CurrMbAddr before START    no slice decoded between the trials                         ``errors`` FAIL, CurrMbAddr at the first
                                                                                       macroblock of the slice
=========================  ==========================================================  ==============================================

Limits
~~~~~~

The testbench sees only the ports. The tests of the design review findings that need internal
signals are not in it: the assertion that a decoding thread never idles except for a buffer or
FIFO stall (DR-3), the per-group assertion on gated clocks (DR-4) and each thread's empty-buffer
stalls (DR-2). ``skip_runs`` prints its throughput, which includes the context initialization of
its short slices, and does not judge it.

The room flag is compared with the rule only while a thread is idle with a buffer and a queue that
were empty when the phase began, because the ports do not show when a decoding thread frees a word
or a record. Elsewhere the rule is checked only through ``s_axis_tready``. The flood in ``p_small``
sends 317 words, fewer than the buffer holds, so ``s_axis_tready`` never falls in that run.

In ``reset_pulse`` an ERROR, or an OKAY given after the pulse, cannot show whether the START was
done before the reset cleared the thread. ``reset_table`` checks that rule with a write whose
effect survives the reset. The fabric reset sweep was seen to fail only on changed expectations.
No RTL variant that lets an abandoned answer reach a later access was tried, and a variant whose
crossing ignores ``hresetn`` altogether passes it and fails only the first core access check.

Behaviour that the Interface document leaves open is not tested: writes to read-only registers
and bits of registers outside their fields, with one exception. TABLE_VALID bits 31:1 are checked
to read 0, which the Interface document does not state. COMMAND values other than 1 and 2 are left
open by release 1.0 and tested only by the bench of release 1.1 (below).

Release 1.1 bench
~~~~~~~~~~~~~~~~~

The change of release 1.1 is tested by the bench of the patched copy (``eco/tb.patch``), whose
``errors`` run ends with three phases. The bench still has twelve runs, the most that sign-off
takes. Every undefined write must be answered with ERROR. In a state that the thread leaves only by
a command or a slice-end record, STATUS must then read as before the write and a COMMAND read must
return 0 with OKAY. The 70 undefined values are 0 and 3, each of bits 2 to 31
with 1 and with 2, and eight values with high bits and both low bits clear or set (0x4,
0x80000000, 0xFFFFFFFC, 0x10000, 0x7, 0x80000003, 0xFFFFFFFF, 0x10003).

#. Each thread in turn, while the other three decode their longest slices: all 70 values in
   state 0. For 19 of them (0, 3, the walking bits whose number modulo 4 is the thread, and two
   high-bit values) a START follows at once and must reach state 2, the value is written again
   in state 2, and an abort follows that must reach state 4 and end the slice without words or
   status bits. Last, all 70 values mid-slice, after which the slice must finish word for word.
#. Thread 1 decodes alone, with the other threads idle and ``se_ready`` held high. Its shortest
   normal slice (slice 2, 1,122 bins) is put whole into its buffer with one zero word after it and
   no slice-end record, and decoded twice: first without undefined writes, then with four (0, 0x3,
   0x80000002 and 0xFFFFFFFD) in each of states 1 to 4. The writes in state 1 go between two STATUS
   reads, which must both show state 1 (the state lasts about 460 clk cycles). While the thread
   decodes, each write is posted right after one of its words, a word must follow the last answer,
   and STATUS must show state 2 before the first write and after that word. Once its last word is
   out the thread waits in state 3 for the record. An abort must then take it to state 4, a second
   abort must change nothing, and a closing word (``tkeep`` 4'b1000, ``tlast`` high) must return it
   to idle without a status bit. The second run must deliver every word at the same clk edge as the
   first, counted from the slice's first word, and read the same STATUS in state 3, in state 4 and
   at idle. The first run must take at most four clk edges per bin from its first word to its last,
   which is a bin in every slot of the thread. Slice 1, which ends in an error stop, then takes the
   four values in state 5. A START must be refused, IRQ_STATUS must hold the thread's error bit
   alone, and an abort must return the thread to idle. Last, slice 2 is decoded once more with its
   done bit.
#. ``hresetn`` pulsed while one thread waits in state 2: an undefined write at the first hclk
   edge after the release, and another as the first access that the crossing forwards, then the
   slice must finish.
#. ``rst_n`` pulsed with every thread idle: an undefined write in the first hclk cycle after the
   release, and another as the first forwarded access (STATUS 0, TABLE_VALID still 0), then a
   table load and a START that decodes its slice.

The run fails on the RTL of release 1.0 at the first undefined write ("undefined COMMAND write of
00000000 to thread 0 in state 0 answered OKAY, ERROR specified"), and each reset phase alone fails
on it too. The states phase also fails on it at its first write, in state 1, when the bench runs it
without the phases before it. Faults planted in the patched RTL by sign-off's ``faults`` check
(``signoff/cabac_eco.toml``) must each fail the bench. There is one for each term of the change: the
RTL of release 1.0, a start value compare that ignores bit 31, an abort value compare that ignores
bit 0, defined values flagged in place of undefined ones, undefined values that reach the thread,
the flag raised on reads of COMMAND, at offset 0x0C of every page, and on every register of a
thread, the flag dropped by the crossing's core half, and an undefined value answered with OKAY. The
mutant draw of sign-off fell on no line of the change, so these faults stand in for it. Each check
of the states phase was seen to fail once on a fault planted in a copy of the patched RTL or bench
(run record "ECO of release 1.1"). Those faults are not in the sign-off configuration. Not tried:
undefined writes in states 1 to 5 to threads other than thread 1, writes to a thread that issues
bins while other threads decode beside it (the first phase writes to a decoding thread only while it
waits for data), and byte or halfword writes to COMMAND, which get ERROR in both releases. The
writes in the first cycle after each reset get ERROR from the crossing whatever their value, so
there only the check that nothing changed can catch a fault.

The abort sweep sees a bin that outlives its abort only at the start of a slice, where the engine
initialization would start the sequencer and so move CurrMbAddr. By reasoning from the
Specification document, such a bin in the middle of a slice reaches the select stage after the
abort has already cleared the thread's sequencer state, so it sends no word, and what it writes
into the thread's engine and contexts is cleared by the next START. The ports show nothing of it,
and the middle window passes on the RTL copy of the table above. The sweep also relies on the
START and the abort taking the same number of cycles through the crossing, and on no other thread
being in context initialization while thread 0 is, which the phase ensures by starting the other
threads only between trials and waiting until they decode. The first window ends 2 to 5 edges after
the start of the slice measured on the RTL, so a design that starts its slices a few cycles later
fails the crossing check although it handles the abort correctly. That check then stands for the
timing of context initialization, which the testbench does not measure otherwise.

``errors`` also races the first stream words of two threads against each other over 24 offsets,
so that one thread's error stop falls on every cycle around the other's first bins, and sends a
slice's last word from 4 ``clk`` edges before to 5 after an abort takes effect on threads 1 and 3,
each trial followed by the same slice decoded again.

Release 1.3 bench
~~~~~~~~~~~~~~~~~

Release 1.3 changes how the crossing's core half arms again after a reset (design review E-8) and
sets ID to 0x43414202. Its bench is the bench of release 1.1 with ``metal/tb.patch`` applied after
``eco/tb.patch``, and it runs on the twice-patched copy (``make metal-bench``). The phases below are
added to existing runs, so the bench keeps twelve runs. The bench of releases 1.0 and 1.1 is
unchanged.

A core register or table access that meets a core reset is held to one rule. An access answered
with ERROR was performed before the reset, which cleared its effect, or not at all, and an access
answered with OKAY was performed once. A table write performed before the reset stays in the table.

============  ================================================  ===========================================
run           phase                                             seen to fail on
============  ================================================  ===========================================
every run     ID reads 0x43414202                               ID 0x43414201, 0x43414203 and 0x43414200
reset_core    queued core accesses across a core reset          the crossing of release 1.2; the AHB slave
                                                                keeping a lost access (argument G)
i_small       starved slice end on thread 3                     ``~pending`` stuck at 1 in the buffer read
                                                                of thread 3 (argument E)
i_small       register bits outside the fields read 0           bit 28 of the PARAM0 read word set
                                                                (argument J)
reset_fabric  short fabric resets across a waiting table write  the fabric half linked one hclk edge early;
                                                                not ``~echo_seen`` stuck at 1 (argument F)
b_small       undefined COMMAND values in states 1 to 5 on      undefined values answered with OKAY
              every thread while the others decode
============  ================================================  ===========================================

The arguments are those of the run record "Mutants", section Survivors of the review draws. The
mutants and faults of the last column were applied by hand to scratch copies of the twice-patched
RTL, except the ID values, which the faults check plants (below). The crossing of release 1.2 was
tried both ways.

Queued accesses across a core reset (``reset_core``). After the case has been decoded again, a
STATUS read and a PARAM1 write of one thread are queued back to back on an idle bus. The read is
driven at an hclk edge of each of the five clk phases in turn, since 8 clk periods last 5 hclk
periods. ``rst_n`` is pulsed in three sweeps, each in steps of 0.5 ns. The first places the pulse
0.5 to 13 ns before the address phase of the write, while the read is answered, and the second 0.5
to 27 ns after it. The third repeats the second with a table write and a START queued behind the
write while TABLE_VALID is 1. Every offset is tried with a pulse of 1 to 3 ns, one of one clk
period and one of four hclk periods, 402 trials in all. The short pulses end before the crossing's
synchronizers have passed the reset on. A reset edge that would fall within 0.05 ns of a clk edge
is moved 0.1 ns later, so that it does not race the checks on the core outputs. After each trial:

* once FABRIC_STAT has read 1, six more reads 2 hclk cycles apart must read 1, since no access is
  in flight (argument G); the first two sweeps wait 24 hclk cycles before they poll, and the third
  polls at once;
* PARAM1 must read its reset value, because the reset clears a write performed before it;
* after ERROR the table row must hold its old value or the written one, and after OKAY the written
  one;
* the thread must be idle and TABLE_VALID must read 0.

The firmware then sets TABLE_VALID again without loading the table, as in ``reset_pulse``. On the
twice-patched copy every write and START of the phase is answered with ERROR and every read with
OKAY. On a copy with the crossing of release 1.2 (the RTL of release 1.1 with the ID of release 1.3)
``reset_core`` fails at the first short pulse 13.5 ns after the address phase of the write, with
every seed tried (default and 1 to 6)::

    PARAM1 write of 00000551 answered ERROR across a 1.5 ns core reset 13.5 ns after the address
    phase of the PARAM1 write (thread 0, hclk phase 1, 2 accesses), yet PARAM1 reads 00000551, so
    the write was done after the reset

With its checks made to report and go on (a scratch copy of the bench), the phase on that copy shows
the late write after six pulses of the second sweep, all of 1 to 3 ns and 13.5 to 17 ns after the
address phase, and after none of the first sweep. In the third sweep the table write queued behind
the first such PARAM1 write is never answered ("access to 1e90 not answered in 6000 hclk cycles").
A trace of the same failure in an earlier version of the phase shows why. The core half acknowledges
the late write after the slave has answered it with ERROR, and the acknowledge reaches the fabric
half in the cycle in which the slave hands over the table write. The slave counts the write as
issued, while the crossing, which sees the acknowledge, does not start it, so the bus waits for
ever. The twice-patched copy performs no write after the reset, so no acknowledge can arrive late.

With ``core_wait`` kept after a lost access (argument G) the first sweep fails with "FABRIC_STAT
never showed the core ready". A pulse up to one hclk period before the address phase of the write
clears the core half's acknowledge and its armed flag together, so the slave sees the core lost
while the write has not been handed over. It then hands the write over again and again, with
FABRIC_STAT low most of the time. Pulses after the address phase never reach that state, because
the acknowledge of the read has already fallen in the core, so the slave hands the write over
before it sees the core lost. That is why the trial bench of the mutant record missed it.

Starved slice end (``i_small``). Thread 3 decodes slice 0 (77 data words, 355 output words) alone,
with ``se_ready`` high. A first run sends every data word but the last two and waits until the
thread has stopped for data, after 347 output words. Eight trials then send the last two words back
to back 0 to 3 clk edges after output word 346 or 345, so that the second last word arrives while
the thread still decodes from its window and its read meets each slot of the thread. Every output
word is compared and the slice must end with its done bit. With ``~pending`` stuck at 1 in thread 3
the third trial (word 346, 2 edges) fails::

    case i_small thread 3 slice 0 word 349 (word 2337 of the thread): got 71030003fffffff4,
    expected 7103000300000004

Register bits (``i_small``). PARAM0 to PARAM2 are read whole after random writes, and bits that no
field lists must read 0. So must those of STATUS (bits 3, 15:8 and 31:30, also checked whenever the
firmware polls a thread's state), FABRIC_STAT and IRQ_STATUS. IRQ_ENABLE keeps bits 7:4 and 15:12 as written in
the RTL, so only its bits 31:17 are checked. With bit 28 of the PARAM0 read word set the run fails
at its first PARAM0 read ("register 0200 reads 1034e521, expected 0034e521 under mask ffffffff").

Short fabric resets (``reset_fabric``). At the end of the run thread 2 is started, and a table write
waits behind its context initialization. ``hresetn`` falls 1 to 12 ns after an hclk edge and rises
0.5 to 2 ns after the next one, so the pulses last 2.7 to 13.9 ns. Core register reads start at edge
1 or 2 after the release, each of the 12 points once with each, and must follow the table of the
Interface document, section Resets, with the first OKAY returning IRQ_ENABLE. The table write must
be done once or not at all, and the thread is then aborted and closed with an empty record. The
first OKAY came at edge 10 after every pulse, as after a long fabric reset, and the write was never
done, since it was still waiting for the table. With the link set one hclk edge early
(``fabric_settle_first`` in place of ``fabric_settle_done``) the run fails with 13 misses, the
first "core register read at hclk edge 9 after the fabric reset answered OKAY, ERROR specified before
edge 10". With ``~echo_seen`` stuck at 1 every run passes. The core half's echo falls at most three
clk edges (25 ns) after the link falls, while the fabric half takes the echo into its synchronizer
at its first edge out of reset, three hclk periods (40 ns) or more after the link fell. At the
specified clocks the echo is therefore always low when it is read, and the term decides nothing
that the ports show. Only a clk slower than hclk would expose it, and that was not tried.

Undefined COMMAND values in every state (``b_small``). Each thread in turn takes the values 0, 0x3,
0x80000002 and 0xFFFFFFFD while the other three decode their longest slices. Its shortest normal
slice is started with half its words in the buffer. The values are written in state 1 between two
STATUS reads that both show state 1, in state 2 once the thread has stopped for data and again right
after four of its words while it decodes, in state 3 once the rest of the slice has been sent
without its record, and in state 4 after an abort. A closing word then returns the thread to idle
without a status bit. Last, the thread stops on its first error slice and takes the values in state
5, a refused START and an abort. Every value must be answered with ERROR, STATUS must not change in
states 3 to 5 or while the thread waits for data, and every output word is compared. With undefined
values answered with OKAY the run fails at the first write ("undefined COMMAND write of 00000000 to
thread 0 in state 1 answered OKAY, ERROR specified").

Faults planted by the sign-off command's ``faults`` check (``signoff/cabac_metal.toml``), one for
each term of the change, must each fail the bench. They were run once with ``signoff run
signoff/cabac_metal.toml --only lock,design,bench,faults`` on the bench of commit a361455 and the
faults of commit b92d843:

==============================  ================================================  ====================================
fault                           change to the twice-patched RTL                   result
==============================  ================================================  ====================================
release_1_2_crossing            the crossing of release 1.2 (``metal/rtl.patch``  FAIL, ``reset_core`` (late PARAM1
                                reverted, ID kept)                                write, 13.5 ns)
unarmed_stuck_at_1              ``unarmed`` always 1                              FAIL, ``reset_core``, the same
armed_without_unarmed_seen      ``unarmed_seen`` dropped from ``armed``           FAIL, ``reset_core``, the same
armed_without_request_seen_low  ``~request_seen`` dropped from ``armed``          passes the bench; fails the
                                                                                  crossing injection bench (below)
id_of_release_1_2               ID 0x43414201                                     FAIL, every run at its first ID read
id_low_byte_03                  ID 0x43414203                                     FAIL, the same
id_low_byte_00                  ID 0x43414200                                     FAIL, the same
==============================  ================================================  ====================================

The faults check failed on ``armed_without_request_seen_low`` alone in that run ("no item of bench
went from pass to fail"), and the other six failed the bench as they must. That fault now runs the
crossing injection bench instead (``tools/crossing_inject.sh``, which must print "crossing_inject:
FAIL"), because no block bench run can show the term.

Crossing injection bench (``tests/crossing_inject_tb.sv``, ``make crossing-inject``). The crossing
of the twice-patched copy runs alone, with the AHB slave's hand-over and the register block's answer
modelled as the Interface document gives them. 600 trials queue an access behind another and pulse
``rst_n`` for 0.3 to 12 ns, in half of them up to one hclk period before the queued request rises
(where the fabric half starts it on its old view of ``armed``) and in the others anywhere in the
first 40 ns of the wait. In every other trial the first flop of the request synchronizer keeps its
old value for one more clk cycle after the request falls, as a flop that samples in its aperture
can, so that ``request_seen`` and ``unarmed_seen`` differ for a cycle. The bench fails when an access
answered with ERROR was taken by the core half after the reset, or when an access is not answered
in 2,000 hclk cycles. It passes on the twice-patched copy (600 OKAY, 600 ERROR, 450 injections). It
fails on release 1.2's crossing ("access 30 answered ERROR but taken by the core half 45.278 ns
after the core reset", the self-test of ``make crossing-inject``), with ``unarmed`` stuck at 1 and
with ``unarmed_seen`` dropped (the same), and with ``~request_seen`` dropped ("access 141 not
answered in 2000 hclk cycles": the core half arms on the stale request and takes it, and the slave
waits for ever). The bench models the slave and the register block, so it does not replace the
block bench, and it injects late resolution on the request synchronizer alone.

The mutant check on the same bench (``signoff run signoff/cabac_metal.toml --only
lock,design,bench,coverage,mutants``, default draw) catches 26 of 30 mutants over all modules and 17
of 20 in control logic, so both bars (26 and 14) are met, the first exactly. Lines are covered to
99.6% and branches to 98.8%. The survivors:

=================================================================  =======  =====================================
mutant                                                             draw     answer
=================================================================  =======  =====================================
``rotation.v:88``, ``decode_thread`` never reset                   all      argued in the run record "Mutants"
``cdc_handshake.v:174``, ``core_start`` inverted in the address    all      argued there
capture
``sync_cell.v:11``, ``u_crossing.u_linked_sync.stage1`` never      all      no test, see below
reset
``thread_state.v:277``, ``phase`` of thread 3 never reset          all      argued there
``rotation.v:88``, ``read_start`` never reset                      control  argued there
``thread_state.v:277``, ``words`` of thread 1 never reset          control  argued there
``thread_state.v:349``, ``fetching`` of thread 1 never reset       control  argued there
=================================================================  =======  =====================================

The linked synchronizer's first stage is new among the survivors. Left unreset it lets the core half
see the link one clk edge early after a core reset, but the core half arms only once
``unarmed_seen`` is high too, and that synchronizer is reset, so arming, and with it the first OKAY,
keeps its edge. Only the link echo rises one edge earlier, and it matters only after a fabric reset.
This comes from reading the RTL, and no run or proof backs it.

``make metal-bench`` at commit a361455 passes all twelve runs. The sign-off command noted 47 s for
the runs together, over the 40 s that it asks for, on a machine that was also running a layout
sign-off. Measured side by side on that machine, the new phases raise the CPU time of
``reset_core`` from about 1.5 s to 3.1 s, of ``i_small`` from 1.7 s to 3.5 s, of ``b_small`` from
2.1 s to 3.6 s and of ``reset_fabric`` from 1.5 s to 1.9 s, well under the 14 s at which the mutant
check stops a run. ``errors`` has no new phase, but it took 12.7 to 16.0 s of CPU in runs alone on the
loaded machine, so it can pass that limit. It stayed under it in the mutant run above.

Not covered by the release 1.3 bench:

* The ``~request_seen`` term of the re-arming is redundant in the block bench. ``request`` and
  ``unarmed`` are set at the same hclk edge from the same ``armed_seen``, and they pass equal
  two-stage synchronizers, so ``request_seen`` and ``unarmed_seen`` are never high together in
  zero-delay simulation. Only the crossing injection bench, which makes one synchronizer resolve
  late, shows the term.
* ``~echo_seen`` stuck at 1 (argument F) passes, as explained above.
* The starved slice end failed on its mutant at the third of eight trials, after two that passed,
  and the later trials were not run on it. It rests on one slice of one case, so a change to the
  case or to the thread's timing can move the window away from the trials.
* The late write of release 1.2 shows only after pulses of 1 to 3 ns placed 13.5 to 17 ns after the
  address phase of the write, so the phase relies on its 0.5 ns steps. A START performed after a core reset meets TABLE_VALID at
  0 and is refused, so the START trials check only that the thread stays idle.
* The hang of a queued access after a late acknowledge is seen only with the first failure of
  release 1.2 taken out, and no check names it. The twice-patched copy cannot perform a write after
  the reset, so the acknowledge cannot arrive late there.
* Clock ratios other than those of the specification and of ``i_small`` were not run with the new
  phases.

A run that fails is listed with its reason in ``signoff/pending``. No run is listed there at
present.

Own checks
----------

Short checks of the project's own stand beside the testbench, because the sign-off command makes
none of them: the two simulations below, the reset-domain check, the floorplan check, the kit's DRC
decks on cut-outs around the SRAMs, which sign-off takes as black boxes, and the checks of the
hand-off views. The simulations' benches are in ``tests/``, and ``tools/reset_x.sh`` and ``tools/scan_flush.sh`` run them in
the simulator. Each script prints ``PASS`` or ``FAIL`` and exits non-zero on a failure, and also
when the simulator cannot run, crashes or passes its time limit. Outputs and logs go to
``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - holds
     - seen failing on
   * - floorplan (``make check-floorplan``)
     - outline, keep-out, macros, pin sides, chain balance and layers; every pin's side, x, y,
       size and layer and every macro's place against the other outline, north pins in x alone
     - one east pin moved by 0.84 um in a copy of the reduced placement
       (``make check-floorplan-selftest``); at the final stage, any two SRAMs at least 1.8 um
       apart: bitstream buffer 1 moved back onto bitstream buffer 0 in a copy of the final base
       layout (``make check-floorplan-space-selftest``)
   * - SRAM cut-outs (``make macro-drc``, ``scripts/macro_drc.py``)
     - the kit's main and maximal DRC decks, run flat on each SRAM with 20 um around it, leave no
       marker within 2 um of the SRAM but those that the SRAM gives alone (the kit's own, listed)
     - two context stores, and the table and line buffer 2, back to back with no gap, written
       from the kit's SRAM layouts by ``scripts/macro_pair.py`` (``make macro-drc-selftest``,
       main deck in CI): NW.b and M2.b
   * - pin order (``make views``)
     - every signal port on one edge, its place along it, layer and centre, read from the final
       DEF
     - a north pin moved off the edge, and one removed (``pin-order-selftest``)
   * - abstract (``make views``)
     - pins, Metal1 to Metal5 obstructions outside the keep-out, supply pins on TopMetal1 only,
       nothing on TopMetal2
     - the writer's own abstract, which blocks every layer (``abstract-selftest``)
   * - timing models (``make check-views``)
     - each model against flat timing of the routed layout, within 5 ps
     - the slow model with 20 ps more setup at ``se_ready`` (``timing-model-selftest``)

The timing-model check passes at both corners for the base outline, the revision and the ECO,
within 0.1 ps (run record "Timing model check", Models written by OpenROAD).

Reset with unknown values
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_x_tb.sv`` runs the RTL with the kit's SRAM and standard-cell models in four states,
so that every register starts unknown. Both clocks run from time zero at their functional periods
(8.333 ns and 13.333 ns), and every input is held at an idle value: no stream word, no AHB-Lite
transfer, ``se_ready`` high, ``scan_en`` and ``test_mode`` low. Both resets are asserted 1 ns
after time zero, ``hresetn`` is released at 170.2 ns and ``rst_n`` at 179.9 ns. From the release
of ``rst_n`` on, the outputs below are sampled on every falling edge of their clock for 1,000
``clk`` cycles, and a single unknown bit (x or z) fails the run.

=====  ===================================================================================
clock  outputs
=====  ===================================================================================
clk    ``s_axis_tready``, ``s_axis_room``, ``se_valid``, ``scan_out``, and ``se_data`` while
       ``se_valid`` is 1
hclk   ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq``
=====  ===================================================================================

A file named on the command line (``tools/reset_x.sh FILE.v``) takes the place of the RTL file of
the same name, so that a changed copy of one module can be run through the same bench.

Scan shift
~~~~~~~~~~

``tests/scan_flush_tb.sv`` runs the netlist of the placed design, written from the router's
database of one outline (``base`` unless ``reduced`` is given), with the kit's cell and SRAM
models, without cell timing and from an unknown state. ``scan_en`` and ``test_mode`` are high and
both resets are inactive. Both clocks have the shift period of 40 ns, with ``hclk`` half a period
behind ``clk``, and each chain is shifted on its own clock: chains 0 to 6 on ``clk`` and chain 7
on ``hclk``. ``scan_in`` changes and ``scan_out`` is sampled on the falling edge.

Every chain receives N zeros, one marker bit, N pseudo-random bits of its own (a 16-bit LFSR seeded
per chain) and N further zeros, where N is the longest reported chain plus 300. The bench takes the
number of cycles until the marker appears at ``scan_out`` as the chain's length, and compares every
later output bit with the input bit that many cycles earlier. A chain passes when no bit differs
and its length equals the one that the stitch step prints in the placement log
(``scan chain N: K flops``), which is the only record of the chains that the flow writes. A chain
fails when an unknown bit comes out before the marker, when the marker never comes out, or when
the log gives no length for it. Because of the half-period offset, a flop of the other clock inside
a chain passes its bit on within the same cycle, so it shortens the measured chain by one and fails
the length comparison.

``NETLIST=FILE.v`` runs the bench on another netlist of the same outline.

Results
~~~~~~~

The runs of 19 December 2026 used the placed databases of both outlines from that evening's flow
run (netlists with SHA-256 ``9c7be1c2`` for ``base`` and ``74aa1fbb`` for ``reduced``).

==========  ========  ======  ======================================================  ==========
check       design    result  detail                                                  run time
==========  ========  ======  ======================================================  ==========
reset       RTL       PASS    1,000 samples on ``clk``, 625 on ``hclk``               under 1 s
scan shift  base      PASS    chains 0 to 6 of 893 flops, chain 7 of 183, as logged   21 s
scan shift  reduced   PASS    chains 0 to 6 of 893 flops, chain 7 of 183, as logged   25 s
==========  ========  ======  ======================================================  ==========

The runs of 20 December 2026 checked the RTL of commit 061f800 and the final netlists of both
outlines built from it (build folder flow3):

==========  ========  ======  ======================================================  ==========
check       design    result  detail                                                  run time
==========  ========  ======  ======================================================  ==========
reset       RTL       PASS    1,000 samples on ``clk``, 625 on ``hclk``               under 1 s
scan shift  base      PASS    chains 0 to 6 of 893 flops, chain 7 of 186              3 s
scan shift  reduced   PASS    chains 0 to 6 of 893 flops, chain 7 of 186              4 s
==========  ========  ======  ======================================================  ==========

Each check was seen to fail once on a bad input, made as a private copy outside the repository:

==========  ================================================================  ==============================================
check       bad input                                                         result
==========  ================================================================  ==============================================
reset       ``stream_in`` with ``in_valid`` moved out of the reset branch     FAIL, ``s_axis_tready`` and ``s_axis_room``
                                                                              unknown from 208.35 ns on
scan shift  base netlist with the scan input of one flop of chain 5           FAIL on chain 5 alone, unknown bits after
            left unconnected                                                  the marker
scan shift  base netlist with one flop of chain 5 clocked by ``hclk``         FAIL on chain 5 alone, length 892 against 893
scan shift  lengths of chains 1 to 7 withheld from the bench                  FAIL on those 7 chains
==========  ================================================================  ==============================================

Limits of these checks
~~~~~~~~~~~~~~~~~~~~~~

The reset check holds every input idle, so ``se_valid`` stays low and the rule on ``se_data`` is
never exercised. It releases the resets in one order only and samples on falling edges only, so an
unknown pulse between two samples is not seen. Each reset alone and an access in the first cycle
after it are left to the testbench.

The scan check runs the netlist after placement, before the clock tree and routing, and must be
run again on the routed netlist. It has no timing, so shift timing is left to the sign-off timing
in shift mode. It shifts only and never captures, and the SRAM macros belong to no chain, so
neither the functional paths nor the macros are tested by it. If the placement log stops printing
the chain lengths, every chain fails.

Reset domains
-------------

Every flop is cleared or set asynchronously only by the reset of its own clock domain, ``rst_n``
for ``clk`` and ``hresetn`` for ``hclk``. A reset of the other domain may reach a flop only as data
through a synchronizer (``sync_cell``), never through a clear or set pin. A clear from the other
domain changes the flop at an arbitrary time with respect to its own clock, so the logic that it
drives can sample the change inside its setup window. The crossing check of the sign-off command
does not judge reset paths, so ``scripts/check_reset_domains.tcl`` holds a gate-level netlist to
this rule. It runs in OpenROAD on the synthesized netlist or the final netlist and takes its
inputs from the environment.

===============  ==================================================================
variable         content
===============  ==================================================================
``RDC_NETLIST``  the gate-level netlist
``RDC_LEFS``     the kit's technology and standard-cell LEF and the four SRAM LEFs
``RDC_LIBS``     the slow standard-cell Liberty and the slow Liberty of the four SRAMs
``RDC_TOP``      the top module, ``cabac_top`` by default
===============  ==================================================================

With these set, it is started from the repository's top folder::

   openroad -no_init -threads 1 -exit scripts/check_reset_domains.tcl

Tracing
~~~~~~~

Clear and set pins are taken from the Liberty timing arcs. A pin with a clear or preset arc to an
output is asynchronous (``RESET_B`` on the kit's flops). A cell with a pin named ``RESET_B`` or
``SET_B`` but no such arc fails the check.

The clock domain of a flop is found by walking back from its clock pin through combinational
arcs, that is through buffers, inverters and the clock gates (``CLK`` to ``GCLK`` of
``sg13g2_slgcp_1``), to a port. Exactly one of ``clk`` and ``hclk`` must be reached.

From each clear or set pin the walk goes back through combinational arcs to the ports. Where it
meets a flop output it goes on through that flop's own clear and set pins, never through its data
or clock pin, and it records the flop with its domain. A reset that passes a synchronizer as data
therefore ends the walk at the synchronizer's output flop. Results are kept per net. A pin that
reaches no port and no flop is tied off and passes.

======  =======================================  ========================
domain  ports allowed at a clear or set pin      flops allowed on the way
======  =======================================  ========================
clk     ``rst_n``, ``test_mode``, ``scan_en``    ``clk`` flops
hclk    ``hresetn``, ``test_mode``, ``scan_en``  ``hclk`` flops
======  =======================================  ========================

The script prints the flops of each domain, the number of distinct reset nets, the reset sources
of each class of flop and every violating flop under its instance path, then ``reset domain
check: PASS`` or ``FAIL``. It exits 1 on a violation, on a flop of unknown domain, on a clock or
reset that cannot be traced (an undriven or multiply driven net, a loop, a cell without a timing
model on the path), when either domain has no flop with a clear or set, and when an input cannot
be read.

Runs
~~~~

The runs of 20 December 2026 took 2 to 4.5 s each with one thread, of which the walk took under
2 s.

=====================================================  ======  ======================================
netlist                                                result  detail
=====================================================  ======  ======================================
synthesized, current RTL (SHA-256 ``aa28b837``)        PASS    6,251 ``clk`` and 186 ``hclk`` flops,
                                                               3,082 of them tied off, 4 reset nets
final, ``base``, scan inserted, current RTL            PASS    the same flops, 611 reset nets
(``358f49a3``)
synthesized, RTL before the crossing's reset change    FAIL    16 flops under ``u_crossing``
(``580263a0``)
final, ``base``, scan inserted, same earlier RTL       FAIL    the same 16 flops, 765 reset nets
(``dbd7cec9``)
=====================================================  ======  ======================================

In the earlier RTL both halves of the crossing were cleared from ``rst_n & hresetn``. The check
names the core half's flops, the ``hclk`` flops of the fabric half and the stages of the crossing's
own synchronizers. Some lines of the synthesized netlist's run::

   flops by domain: clk 6251, hclk 183, unknown 0
     clk        9 flops  ports hresetn rst_n test_mode          through clk hclk flops
     hclk       7 flops  ports hresetn rst_n test_mode          through clk hclk flops
   violations in u_crossing: 6
     u_crossing.busy$_DFF_PP0_: clk flop, ports hresetn, through u_fabric_reset.stage2$_DFF_PN0_ (hclk)
     u_crossing.request$_DFF_PP0_: hclk flop, ports rst_n, through u_core_reset.stage2$_DFF_PN0_ (clk)
   FAIL 16 flops are cleared or set from another domain
   reset domain check: FAIL (1)

Copies of the current synthesized netlist, changed outside the repository, failed as expected:

==================================================================  ================================
bad input                                                           result
==================================================================  ================================
``u_ahb_slave.scratch[0]`` cleared by ``rst_n``                     FAIL, ``hclk flop, ports rst_n``
the same flop cleared by a ``clk`` flop whose own clear is tied     FAIL, through that flop (``clk``)
the same flop clocked by another flop's output                      FAIL, unknown domain
the same flop's clear on an undriven net                            FAIL, cannot be traced
the same flop's clear driven from a loop of two inverters           FAIL, cannot be traced
ports only, no cells                                                FAIL, no flop in either domain
a missing netlist, a wrong top module, no Liberty files             FAIL, not run
==================================================================  ================================

Limits
~~~~~~

The check is structural. It does not evaluate logic, so a path that only conducts in test mode
counts, and ``test_mode`` and ``scan_en`` are allowed in both domains, so reset paths in test mode
are not judged. Flops without a clear or set pin are not checked, and a reset used as data is a
clock-domain crossing, which is left to the crossing check. The timing of a reset's release
(recovery and removal) is not checked here, and the check does not show that a flop of the same
domain on a reset path is a proper synchronizer. A latch would count as a sequential cell whose
data input is not followed, and the design has none. A loop on a reset path fails even where it is
intended. The name cross-check of ``RESET_B`` and ``SET_B`` has not been seen to fail, because
every such pin of the cells in these netlists has its arc. The final netlist of the ``reduced``
outline of the current RTL did not yet exist and was not checked.

Speed grade 133 MHz
-------------------

The grade is judged by the bench that judged release 1.3: ``tb/cabac_tb.sv`` with the patches of
``eco/`` and ``metal/``, unchanged, on the thrice-patched copy (``make grade133-source``), whose
design file gives the core clock 7.5 ns, so that every run gets ``+period_ns=7.5``. ``make
grade133-bench`` runs it through the sign-off command.

Bench at 7.5 ns
~~~~~~~~~~~~~~~

15 of the 16 runs pass, with the grade's three assertions on the read-stage registers in force
(sign-off runs of 2026-12-21 on the copy with activity and column registered). The workload gives
972 bins per 1,000 slots of busy threads, as at 120 MHz, so each thread decodes 32.4 Mbin/s
sustained against a peak of 33.3 Mbin/s at one bin per slot.

The run ``errors`` fails, in the same way on release 1.3's RTL at 7.5 ns: its abort sweep places
each abort at an ``hclk`` edge and needs every offset of 14 ``clk`` edges after a START in each
slot group within 56 trials. At 13.333 against 7.5 ns, nine ``hclk`` periods fall 3 ps short of
sixteen ``clk`` periods, so the phase barely moves from trial to trial and some offsets are never
reached (the line "abort sweep: no abort placed 472 clk edges after a START in slot group 0 in 56
trials"); at 8.333 ns the ratio is 8 to 5. The bench stops at that line, so the sweep's later
checks do not run with the default seed. Seeds 3, 5 and 6 pass the whole run on the grade's copy,
and seeds 1, 2 and 4 stop at the same kind of line for another offset. The item stands in
``tb/pending``, for the bench and for the gate-level runs of the same test.

The sweep itself was run to its end at 7.5 ns with the fabric clock at 13.5 ns (74 MHz, within
the specification's 75 MHz), in a copy of the locked bench generated with that one line changed
(``tools/hclk_bench.sh``, ``make grade133-hclk-bench``). In the project's simulator, with seeds 1,
2 and 3 on the grade's copy and seed 1 on release 1.3's twice-patched copy, every offset of every
slot group is reached and the whole run ``errors`` passes, each in about 160 s; at gate level
(``make grade133-hclk-gates``) the same run with seed 1 passes on the grade's synthesized netlist
and on its final routed netlist with the kit's cell models, in 205 to 245 s. The unchanged bench
fails on the grade's copy as at sign-off, which is the target's self-test. A slower fabric clock
does not cure the sweep in general: the sign-off command's own run of such a copy, in Verilator with
its seed 3000332139, missed offset 471 in slot group 1 at 13.5 ns and offset 465 in slot group 2 at
13.7 ns, so with 56 trials the sweep depends on the seed at any of these periods, and the sign-off
command's coverage and mutant draws could not be measured through such a copy either (tried on
2026-12-21, taken back). The passing runs show that the aborts the sweep places behave at 7.5 ns
for those seeds; they are not the locked bench's verdict, which stays open.

The sign-off command measures coverage and draws mutants only over a bench whose every run passes,
so neither is measured for the grade. In their place, ``make grade133-coverage``
(``tools/grade133_coverage.sh``, ``scripts/coverage_info.py``) builds the locked bench and the
grade's RTL with Verilator's line coverage and the kit's SRAM and cell models, runs the other 11
runs at 7.5 ns (each must end in BENCH PASS) and merges their counts: 2,119 of 2,130 line points
(99.5%) and 741 of 754 branch points (98.3%) of the RTL are reached, against the bar of 90%. Four
files have no points in Verilator's count (``bitstream_buffer.v``, ``cabac_core.v``,
``cabac_top.v``, ``clock_gate.v``: instances and wiring only) and are not counted; the command's
own measure would hold such files to toggles. The run ``reset_table`` alone reaches 40.5% and
32.2%, and the self-test fails on it. The project's own mutant draw stands in for the command's
draw (section Own mutant draw).

Each of the new assertions was seen to fire on a copy with one line broken: the state assertion
in ``i_small`` with the state taken one cycle late, and the activity and column assertion in
``i_small`` with the column taken from ``dec_thread``, before the first wrong output word.

Directed aborts
~~~~~~~~~~~~~~~

``tests/abort_offsets_tb.sv`` (module ``abort_offsets_tb``, ``make grade133-abort-offsets``) aborts
one thread (``+aborted_thread``, thread 0 by default) at every ``clk`` offset of the sweep's
windows, 461 to 474 edges after its START in each slot group and 1,061 to 1,074 in one, while the
other three threads decode their longest slices. The slot groups of thread N are those of thread 0
moved by N edges, since thread N owns the rotation's slot N. ``hclk`` keeps its 13.333 ns period.
Before each trial the bench lengthens one low phase of ``hclk`` while the bus and the crossing are
idle, so that the request edges of the START and of the abort fall at least 0.3 ns before the
planned ``clk`` edges. A trial counts only when the measured request edges and the cycles in which
the thread took both commands confirm the plan. Each trial is then held to the sweep's checks (OKAY
answers, state 4 then idle, IRQ_STATUS, STATUS and CurrMbAddr, no word taken after state 4, a later
abort never leaving the slice less far on), and the thread's next slice is decoded against the
case's expected words.

=================================  ===========  ===========  =======================================
copy and core clock                aborted      seeds        result
=================================  ===========  ===========  =======================================
grade, 7.5 ns                      thread 0     1, 2         70 of 70 offsets placed, pass (13 s)
grade, 7.5 ns                      threads 1-3  1            70 of 70 placed, pass (15 to 34 s)
release 1.3, 8.333 ns              threads 0-3  1            70 of 70 placed, pass
release 1.3, 7.5 ns                thread 0     1            70 of 70 placed, pass
grade's synthesized netlist,       thread 0     1, 2         70 of 70 placed, pass (13, 19 s)
7.5 ns
grade's final netlist, 7.5 ns      threads 0-3  1 (thread 0  70 of 70 placed, pass (23 to 70 s)
                                                also 2)
release 1.3's final netlist,       thread 0     1            70 of 70 placed, pass (19 s)
8.333 ns
=================================  ===========  ===========  =======================================

The runs of thread 0 were first made at commit 54da15f and those of every thread at commit 322585f.
Thread 3 aborts in the case ``b_small``, because the case ``errors`` holds only one normal slice on
thread 3 and the bench needs two. With seed 2, threads 1 to 3 pass as well. The abort 464 edges
after the START meets the last cycle of context initialization in each slot group. A copy of the
grade's RTL that ignores an abort in that cycle fails the bench for thread 0 and for thread 2, and
so does the unchanged copy with every START put half a ``clk`` period off its plan (``make
grade133-abort-offsets-selftest``, which also sees ``+aborted_thread=4`` refused). The locked run
``errors`` thus fails at 7.5 ns on the placement of its aborts, not on the design, and it stays a
listed miss. The self-test stops at the first offset that catches the fault (464, slot group 0), so
the other groups are not shown to catch it.

On a flat netlist (``make grade133-abort-gates``, with ``FLAT_NETLIST`` defined) the kit's cell
models run without specify blocks, and the bench takes the edges at which the thread took its
commands from the thread's state register, which keeps its name in the netlist: a START at the edge
at which the state goes from 0 to 1, an abort at the edge at which it goes to 4, sampled at the
falling ``clk`` edge. These are the edges of the register block's strobes. The netlist runs of the
table were made with the bench of commit b12220f on the netlists that the whole sign-off run of
commit f41237e built, and each printed the same lines as the RTL run with the same case, seed and
thread, but for the simulator's warnings and run time. The eight runs took 3 min 50 s. The
synthesized netlist's two runs are part of continuous integration. A copy of the grade's final
netlist whose thread 0 state register bit 2 takes a constant 0 fails the bench on thread 0 ("waited
for state 4"), and the unchanged final netlist fails with every START half a ``clk`` period off its
plan, 0 of 70 placed (``make grade133-abort-gates-selftest``, 28 s). No self-test shows the
state-register reading fail alone.

Three and five threads
~~~~~~~~~~~~~~~~~~~~~~

The locked bench also runs at three and five threads, in copies that ``scripts/threads_bench.py``
writes with only the values tied to the thread count changed: the thread and slot counts, the
interrupt masks, one worker per thread, the first missing register address and the last thread's
register in ``reset_core``. Thread 4 decodes the stream of thread 2 under its own number, since a
slot without a thread falls back to thread 0's values and a mix-up of threads 0 and 4 would leave
the data unchanged. ``make grade133-threads`` runs ``workload``, ``unequal``, ``i_small``,
``p_small``, ``b_small``, ``multislice``, ``skip_runs`` and the four reset runs at both counts on
the grade's copy at 7.5 ns and on release 1.3's at 8.333 ns, with the grade's assertions in force.
``errors`` is not run, because its directed actions name threads 0 to 3.

=======================  ==========================  ===========================
copy                     3 threads (4 slots)         5 threads (5 slots)
=======================  ==========================  ===========================
grade, 7.5 ns            11 runs pass                11 runs pass
release 1.3, 8.333 ns    11 runs pass                11 runs pass
workload, bins           973 per 1,000 slots,        976 per 1,000 slots,
                         724 per 1,000 cycles        961 per 1,000 cycles
=======================  ==========================  ===========================

These runs were made at commit 14e6e80, in ten minutes with the four pairs side by side. At
7.5 ns the bench output of both copies is the same at both counts. A copy of the grade's RTL
whose idle slot loads thread 0's activity decodes every word right at three threads and fails
only on the assertion on ``decode_active``, so that assertion is what guards the idle slot. A copy
that reads slot 4 as thread 0 fails the assertions and the compare at five threads, and a wrong
expected word of thread 4 fails the compare (``make grade133-threads-selftest``).

Proof of the decode-stage assertions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three assertions on the registers that the grade loads in the read stage (state and
macroblock address, activity and column, slice parameters of the thread in the decode stage) are
proved for every reachable state by k-induction on the thrice-patched copy
(``formal/grade133_assertions.sby``, ``make grade133-assertion-proof``), with SymbiYosys, Yosys
and Yices, since the project's synthesis passes over concurrent assertions (Tools, Steps).
Yosys does not read the implication operator, so ``formal/lower_assertions.py`` writes each
assertion in immediate form under the same reset condition and stops on any other form. The model cuts the blocks outside the
assertions' cone at their module boundaries (AHB slave, crossing, stream input, bitstream
buffers, syntax-element output, arithmetic decoder, context stores and initialization, table,
neighbour store, column search and the SRAM macros), so that their outputs are free in every
cycle, and unknown values from selects out of range become free values too. The clock gate cell
is modelled as a wire, which holds because each run also proves that every gated group keeps its
value while its enable is low. ``rst_n`` is low in the first cycle and then free.

The slice-parameter assertion needs eight invariants, proved in the same run: each pipeline stage
holds the slot of one, two or three cycles ago, an engine start in flight belongs to a thread in
the decode or error state, and so does an active sequencer, so that no start loads new slice
parameters under it. It also takes as given that a step that ends a slice stops the sequencer, a
lemma proved from any state with the real step logic in a task of its own.

=====================================  =============================  ==============
task                                   result                         run time
=====================================  =============================  ==============
state, macroblock address, activity,   proved, induction at step 4    317 s
column
step lemma and gate hold assertions    proved, induction at step 1    191 s
slice parameters                       proved, induction at step 6    115 s
=====================================  =============================  ==============

These runs were made at commit afa95ce, one task after another on one core, and the self-test
took 124 s and 489 s. The self-test finds a counterexample to the column assertion on a copy that loads the column from
the registered value in place of the next one (cycle 2), and to the parameter assertion on a copy
that takes the slice width from the decode stage's thread a cycle late (cycle 13, by a bounded
search of 20 cycles, since the solver was seen to crash while writing the trace of a failed
induction that deep). The proof takes reset once a cycle, as the core's reset synchronizer gives
it in functional mode; a reset pulse shorter than a cycle with ``test_mode`` high is not modelled.
The other assertions of the sequencer, rotation, thread state and register block are checked in
simulation only.

Own mutant draw
~~~~~~~~~~~~~~~

The sign-off command draws no mutant on the grade, so the project draws its own
(``scripts/mutant_draw.py``, ``make grade133-mutants``). Yosys reads the grade's RTL with the
assertions taken out, and its ``mutate`` command picks, with seed 1, 30 mutants over all modules
and 20 in control logic (registers of up to 8 bits, one-bit results and one-bit multiplexers),
each one bit of a cell's port inverted or stuck at 0 or 1, and ten spares for each group. Every
mutant is written as a netlist of its own and run with the kit's SRAM and cell models at 7.5 ns,
cheapest run first, through the 11 runs of the locked bench that pass, the directed abort bench
and the five runs written for survivors (below). The first run that fails, or that takes more than
three times the unmutated netlist's time, catches the mutant. A mutant that survives every run
goes to an equivalence proof by Yosys (``scripts/mutant_equivalence.py``, 300 s, the kit's
macros and clock gate cell cut out at their pins), and one proved equivalent is replaced by the
next spare of its group. The bars are those of the specification's limits, 26 of 30 and 14 of 20.

======================================================  ===============  ===============
runs                                                    all modules      control
======================================================  ===============  ===============
locked bench (11 runs) and abort bench, commit 16a76fb  28 of 30         16 of 20
with the five survivor runs, commit 7aa77eb             30 of 30         19 of 20
======================================================  ===============  ===============

Before the survivor runs were written, six mutants survived, and none of them is caught by the
run ``errors`` at 8.333 ns either. Five got a run of their own, written from the specification and
the RTL in new files, and c08 got a proof. Each of those runs fails on its mutant and passes on the
unmutated netlist, on the grade's RTL at 7.5 ns and on release 1.3's at 8.333 ns (``make
grade133-survivors``, self-test ``make grade133-survivors-selftest``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - fault
     - answer
   * - a15
     - ``seq_step.v:445``, the quadrant of partition 2 read for the list 1 flag in lane 1, bit 0 stuck at 1, so a B_8x8 macroblock takes sub-macroblock 3's list 1 use for sub-macroblock 2
     - case ``partition_b8x8_l1``: B_8x8 macroblocks whose ``sub_mb_type`` list ends on a bin of 1 and whose sub-macroblocks 2 and 3 differ in list 1 use, with no ``ref_idx`` coded before
   * - a33
     - ``syntax_sequencer.v:297``, bit 324 of thread 1's state (bit 4 of a stored left \|mvd_x\|) stuck at 0
     - case ``sequencer_left_mvd``: a left list 0 horizontal \|mvd\| of 16 to 31 into partitions in row 1, which moves the context of the first mvd bin (clause 9.3.3.1.1.7); no existing stream holds such values
   * - c08
     - ``seq_step.v:1554``, the compare ``c < level_from`` for c = 54 always true
     - equivalent on every reachable state, proved (``formal/level_scan_proof.sh``, below); no test
   * - c09
     - ``thread_state.v:305``, bit 3 of thread 3's discard compare inverted, so a stopped thread keeps 8 unread words instead of dropping them
     - ``tests/discard_drop_tb.sv``: every thread stopped by an error, a slice end or an abort with 0 to 9 unread words and with words in flight; the drop within one cycle is checked by name
   * - c10
     - ``syntax_sequencer.v:307``, thread 3's sequencer stays active after its slice ends or stops on an error
     - ``tests/sequencer_state_check.sv``: the design's assertion that an active sequencer thread holds a kind of bin, restated for netlists
   * - c17
     - ``sram_2p_512x32.v:55``, ``read_done`` of bitstream buffer 3 stuck at 1, so its capture registers are clocked in every cycle
     - ``tests/capture_gate_check.sv``: every SRAM's capture clock pulses at exactly the edges after a read

Three of the six cannot be seen at the block's ports. For c09, a stopped thread holds 8 unread
words until the next word arrives, and neither the room flag nor the buffer-full limit moves at 8
or 9 words, while the release after the slice-end record sets the read pointer from the record
alone. For c10, a thread whose sequencer stays active issues no bin until its next START, which
restarts the sequencer; its line buffer writes in the meantime repeat the last one or fall on
words that the next slice masks or rewrites before reading. For c17, the macro's read port holds
its output between reads, so capturing it in every cycle changes the power, not the data. These
arguments were made by reading the RTL and, for c09, by a directed probe whose port trace was
equal on the mutant and the design; they are not proofs. The tests for these three therefore
check the rules by name, as the design's own assertions do in RTL simulation: the draw's netlists
carry no assertions, so the assertion that c10 breaks is restated beside the bench.

For c08, levels are decoded from the last significant coefficient down, and each level's sign
clears its own significance bit before the next is sought, so no significance bit above the
current coefficient is ever set and the compare decides nothing. ``make
grade133-level-scan-proof`` cuts the sequencer step out of the unmutated and the mutated netlist
and proves with Yosys's SAT solver that their outputs are equal wherever that invariant holds, and
that every step of the unmutated step keeps it (the state after reset and START is all zero, which
meets it). Without the invariant the same proof finds a difference, so it is not vacuous. The proof
takes the slice parameters as constant between two steps of one slice, as the register block holds
them from the START, and covers the step module, not the whole sequencer.

Limits of the draw: it is the project's, not the sign-off command's (other operators, netlists
written by Yosys, the simulator in place of Verilator), and it is judged on the runs that pass at
7.5 ns, so the run ``errors`` is not among them. Its equivalence proof runs for 300 s where the
command allows about a minute. Its self-test runs the draw through ``reset_table`` alone, which
misses the bars, and checks only the first three mutants that run catches against a false proof
of equivalence. The eleven mutants replaced as equivalent (a02, a04, a09, a16, a19, a20, a22, a35,
a36, c07, c20) were replaced on the strength of that proof alone.

The runs in the table took 24 and 20 minutes with six mutants at a time on the idle machine, both
at seed 1 and with the same draw. Eleven mutants were proved equivalent and replaced in each (a02,
a04, a09, a16, a19, a20, a22, a35 and a36 over all modules, c07 and c20 in control). c08 is the one
survivor of the second run; its proof took 16 s and the survivor runs with their self-test a few
minutes, at commit 7aa77eb. At commit 4559435 the draw, its self-test, the survivor runs and the
proof ran again on eight cores in the recipe's order, with the same results, and so they did in the
whole recipe run at commit f41237e (draw and self-test 23 minutes).

Crossing benches
~~~~~~~~~~~~~~~~

The crossing injection bench runs at 7.5 ns through a copy of it written with its core clock line
changed (``CROSSING_CLK_NS=7.5 tools/crossing_inject.sh``, ``make grade133-crossing-inject``): 600
trials pass on the grade's copy, and release 1.2's crossing fails it at that period too.

The reset-delay bench (``tests/crossing_reset_delay_tb.sv``, ``tools/crossing_reset_delay.sh``)
covers design review G-1. It runs the crossing with the core reset's assertion reaching the core
half ``D_RST`` late and ``unarmed`` reaching its synchronizer ``D_U`` late, sweeping the fall of
``rst_n`` around the ``hclk`` edge at which ``armed_seen`` rises, the pulse width and the clock
phase, and checks that no access performed after a reset is answered ERROR and that no access
answered OKAY is lost. With a slave model that takes a waiting access at the first edge after the
fabric half is ready, the crossing alone fails once ``D_RST + D_A + D_U`` exceeds
``2 Tc - Th`` plus the pulse width (165 to 670 failures in 23,400 trials at 7.5 ns for ``D_RST``
3.5 to 5 ns; 10 to 165 in 26,520 at 8.333 ns). Behind the RTL's AHB slave, which takes a core
access only with ``fabric_alive`` high at the edge before, the request rises one ``hclk`` edge later
and the budget is two core periods: every run passes up to ``D_RST`` 7.5 ns with the crossing
levels at their measured delays, and fails with both at the crossing bound of 7.5 ns. Beyond
``D_RST`` 7.5 ns the bench stops with a bench error of its own (the core reset's release would come
before its delayed assertion), so 7.5 ns is the most it shows. ``make grade133-reset-delay`` runs
the grade's crossing behind the RTL's slave with ``D_RST`` 7.5 ns, ``armed`` 2.0 ns and ``unarmed``
2.4 ns late: 49,320 trials pass, and release 1.2's crossing fails the same bench at ``D_RST`` 0
(E-8). The grade's sign-off constraints (``constraints/cabac_133_signoff.sdc``, functional mode)
hold the layout inside that case: rst_n to the reset synchronizer 3.0 ns, counted from the mean
clock arrival, and the synchronizer through the reset tree to ``armed`` 4.0 ns (7.0 ns for the
reset), ``armed`` and ``unarmed`` 2.0 ns each. The grade's layout has 2.54 ns (2.23 ns of it the
port's reference), 3.35, 0.50 and 0.35 ns there at the slow corner (design review G-1).

Own checks on the routed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade133-checks`` runs on the grade's routed design: the pin table against release 1.3's
(225 pins equal), the four-state reset simulation of the final netlist, the reset-domain check, the
scan shift simulation through the eight chains at the stitch step's lengths (seven of 961 and one
of 188), the distance of every control register to the spares (1,056 within 200 um of each kind),
and the crossing injection bench at 7.5 ns with its self-test. ``make grade133-pin-source-check``
compares the committed pin source with release 1.3's routed DEF. ``make check-views
variant=grade133`` reads the grade's timing models back against flat timing at both corners.
