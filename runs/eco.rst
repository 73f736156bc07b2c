ECO of release 1.1
==================

The tapeout outline takes one late change after release 1.0: a write of ``COMMAND`` with a value
other than 1 or 2 is answered with ERROR and changes nothing in any thread (Interface document,
Core registers). The frozen RTL, the scan-inserted netlist and every script of release 1.0 stay as
they are, and ``make`` still rebuilds both databases of release 1.0 byte for byte (below). The RTL
and bench changes are patches in ``eco/`` that make applies to a copy in ``build/eco/source``, and
the layout change is a script on the revision's routed database (``flow/eco.tcl``), signed off by
its own configuration (``signoff/cabac_eco.toml``).

The change
----------

The fabric half of the crossing flags a write of ``COMMAND`` with a value other than 1 or 2 as it
holds the access and holds the data's bits 1:0 as 0; the core half takes the flag with the access,
and the register block adds it to the response's error. The release 1.0 decode of ``COMMAND`` sees
a write of 0, which starts and aborts nothing, so the decode itself is unchanged.

A first version compared the value in the register block, in the cycle in which the block decodes
the command, and masked bits 1:0 of the crossing's data there. It was tried on the stage before
this record's version was committed, and the stage's timing put it at -2.49 ns on thread 0's start
paths at the slow corner. Those paths had +0.44 to +0.50 ns at sign-off in release 1.0 (worst start
point ``u_crossing.addr[10]``), and the compare put the 30-bit zero detect, the mask and a weak
masking gate in series with them::

    u_crossing.wdata[20]$_DFFE_PP_/Q          0.804    3.042
    eco_data_zero_4_gate/Y  (nor4_1)          0.580    3.621
    eco_data_zero_high_gate/X  (and4_1)       0.419    4.040
    eco_data_defined_gate/X  (and3_1)         0.277    4.317
    eco_command_undefined_gate/Y  (nor2b_1)   0.163    4.480
    eco_data_masked_0_gate/Y  (nor2b_1)       1.191    5.672    116 fF, 1.49 ns slew
    ...
    u_core.thread[0].u_state.word_low[4]/D            12.362    slack -2.494

No gate on that path can be bought back, because the command is decoded in the first cycle after
the crossing hands it over. The fabric half holds the access long before the core takes it, and
the AHB data reaches the holding registers with 4.74 ns to spare at the slow corner in release 1.0,
so the compare moved there with a register for the flag in each half. The change then leaves the
thread start paths alone.

Extraction at the stage
-----------------------

The stage times on wires extracted as sign-off extracts them. The router's own extraction of the
revision of release 1.0, with the same rules file, carried a median of 6.5% more capacitance per
net than sign-off's, and its timing put the worst setup ends 10 to 121 ps and the hold ends 8
to 24 ps away from sign-off's. OpenROAD's extractor, run on the final DEF with the kit's rules and
the technology LEF's via resistances, wrote a SPEF equal to sign-off's slow extraction of the same
layout line for line (the date aside) once the capacitance unit is set to 1.12, and the router's timer
on that SPEF came within 2.4 ps of sign-off on those ends:

======================================================================  ========  ========  ========
end (release 1.0 revision, functional mode)                             sign-off  router    router  
                                                                                  own RC    OpenROAD
                                                                                            RC
======================================================================  ========  ========  ========
setup, slow: line buffer 0 ``A_DIN[23]``                                +0.1493   +0.1097   +0.1477
setup, slow: line buffer 0 ``A_MEN``                                    +0.1998   +0.2517   +0.1974
setup, slow: ``candidate_ctx[0][0]``                                    +0.2145   +0.3358   +0.2148
hold, fast: bitstream buffer 2 ``A_DIN[19]``                            +0.1084   +0.0949   +0.1087
hold, fast: bitstream buffer 2 ``A_DIN[10]``                            +0.1115   +0.0892   +0.1117
======================================================================  ========  ========  ========

So the stage extracts in OpenROAD (``flow/eco_extract.tcl``), writes a copy of the extraction for
each corner with the capacitance unit at 1.12 (slow) and 0.88 (fast) as sign-off does, and times
and repairs in the router, one session a mode and corner with that corner's libraries alone.

The stage
---------

``make eco`` (the same as ``make final variant=eco``) runs these steps on the revision's routed
database under the revision's flow settings:

#. Fill cells come out, the places and placement status of every cell and the pins of every net
   are noted, and an incremental global route is opened.
#. The new cells are made and connected by name: registers by their names in the patched RTL, the
   AHB data behind each port's input buffer, and the scan chains by their scan inputs. Each cell
   goes first to the middle of the cells that drive it.
#. Each new register joins a chain after the nearest register of its half whose output drives a
   scan input directly (``hold_write`` before ``fabric_addr[4]`` on hclk, ``wdata[8]`` before
   ``wdata[30]`` on clk) and takes that register's reset tie and scan enable. Its clock is the
   nearest leaf of the same root with room under the kit's fanout limit of 8.
#. Every cell of the start database is locked while the detailed placer finds legal sites for the
   new ones, and gets its own status back afterwards.
#. The wires of every net whose pins changed are removed, the incremental global route closes and
   the detailed router routes them, with the antenna check after it. Fill goes back into the free
   sites.
#. The chains are traced from each ``scan_in`` to its ``scan_out`` and their lengths printed for
   the scan shift simulation.
#. Rounds of the flow's final report, the extraction and the timing sessions follow. Functional
   setup at the slow corner and hold at the fast corner are repaired toward the revision's
   sign-off figures of release 1.0 less 10 ps (+0.1393 and +0.0984 ns), and a shift end below 0
   fails the stage. No round needed a repair.

The whole stage took about two minutes on 8 threads in the release run: the edit, placement,
routing and fill in one session (1.5 minutes), then one round of the final report, the extraction
and the four timing sessions, and the GDS.

Cell estimate
-------------

The change needs 36 cells, counted by hand from the change's logic (the comment on the goals in
``signoff/cabac_eco.toml`` lists them): 18 for the fabric half's flag, 3 for its start term, the
held flag's register and its mux, 3 gates that hold bits 1:0 of the data as 0, 2 for the core
half's start term, the core half's register and its mux, and 6 for the response's error. The
goals allow up to 8 more for the stage's timing repair. The count was written into the
configuration after the stage's first run, not before it (the configuration came in commit
9a7c3be, the stage in 8cece43); it is the script's own list of cells, so only a repair could have
moved the figure away from it.

A synthesis of the whole patched copy is no estimate of the change: it has 32,574 cells and 6,439
registers against release 1.0's 32,416 and 6,437 (the release run's synthesis reports), since the
logic optimizer restructures logic far from the change. A synthesis of the changed units alone was
not run.

========================================  ========  ======================================
figure                                    estimate  release run (sign-off ``frozen``)
========================================  ========  ======================================
cells added                               36        36 (goal at most 44)
registers added                           2         2 (6,439 against 6,437)
cells removed, resized, moved             0         0, 0, 0
nets with new or moved pins               112       112 (the stage's count)
nets rerouted                             --        135 (goal at most 180)
========================================  ========  ======================================

The router changed 23 nets beyond the 112 whose pins changed, to make room. Fill cells fell from
45,496 to 45,462 (509 um2), and standard-cell area rose by 508 um2.

``frozen``
----------

Sign-off's ``frozen`` check compares the ECO's final DEF with the revision's final DEF of release
1.0, keeping ports, pins, pin order, outline, clock tree and placement. In the release run every
item has 0 changes; the clock tree's two changes are the two new registers, which are new sinks
of the leaves ``clknet_leaf_12_hclk`` and ``clknet_leaf_44_clk`` and stand under ``except`` with
that reason. No ``except`` name is left without a change to match.

Before and after
----------------

Sign-off figures of the full run with ``--record`` (commit 172a87c, a clean clone given to ``make
signoff``), the revision of release 1.0 rebuilt unchanged beside the ECO. The release runs with
``--release`` (commits 8f59e85 and a761c47) built the same databases byte for byte and ran ten
faults in place of five; their verdicts are in the sign-off record:

=============================================  ==================  ==================
figure                                         revision (1.0)      ECO (1.1)
=============================================  ==================  ==================
verdict                                        SIGNOFF PASS, 29    SIGNOFF PASS, 30
setup slack, func, slow / typ / fast (ns)      +0.1493 / +2.2265   +0.1493 / +2.2264
                                               / +3.2344           / +3.2344
setup slack, shift, slow (ns)                  +0.9848             +0.9846
hold slack, fast / typ / slow (ns)             +0.1084 / +0.1851   +0.1084 / +0.1851
                                               / +0.2942           / +0.2942
clock skew at registers (ns)                   0.300               0.312
worst clock slew (ps)                          67.0                85.0
port register skew, clk / hclk (ns)            0.1205 / 0.0178     0.1204 / 0.0257
clock latency, clk, slow (ns)                  2.1589              2.1591
timed endpoints                                34,287              34,295
crossings                                      90                  91
placed cells                                   45,719              45,755
cell area (um2)                                758,809             759,317
wire length (um)                               3,460,587           3,464,493
vias                                           365,556             366,031
static IR drop                                 0.121%              0.121%
power on the workload (mW)                     32.75               32.77
DRC, router violations                         0, 0                0, 0
coverage, lines / branches                     99.6% / 98.8%       99.6% / 98.8%
mutants, all / control                         28 of 30, 17 of 20  28 of 30, 17 of 20
faults                                         --                  5 of 5 caught (10 of 10
                                                                   in the release run)
=============================================  ==================  ==================

The worst setup and hold ends are the revision's and did not move. The ends that the change
reaches, as sign-off's timing tables of the same run give them (functional mode; setup at the
slow corner, hold at the fast corner, in ns):

=======================================  ==================  ==================
end                                      revision (1.0)      ECO (1.1)
=======================================  ==================  ==================
``hold_wdata[1]`` D, setup               +4.796              +3.563
``hold_wdata[0]`` D, setup               +4.839              +3.583
``hold_undefined`` D, setup              --                  +3.588
``undefined`` D, setup                   --                  +6.038
``response_error`` D, setup              +1.759              +1.433
``hold_wdata[0]`` D, hold                +0.125              +0.214
``hold_undefined`` SCD, hold             --                  +0.215
=======================================  ==================  ==================

The held data bits 1:0 and the held flag now start at ``ahb_hwdata[27]`` and pass the 30-bit zero
detect, and the response's error takes one more gate; each keeps more than 1.4 ns. The one figure that moved is the clock slew: the worst pin is
now the new register ``u_crossing.undefined`` itself, 85 ps at the typical corner against the
limit of 150 ps, because its leaf (``clknet_leaf_44_clk``, the leaf of the nearest register with
room) drives it across a longer wire than its other sinks; it also raised the skew at registers by
12 ps. Both stand well inside their limits, and no repair was made for them.

Correlation of the stage with sign-off
--------------------------------------

``make eco-correlation`` compares the stage's slack on its five worst setup ends (slow corner) and
hold ends (fast corner) of each mode with sign-off's slack on the same ends, against a limit of
20 ps. In the release run every end agrees within 2.4 ps::

    mode  corner check  stage ns sign-off ns  diff ps  end
    func  slow   setup    0.1477      0.1493     -1.7  ...thread[0]...u_line_buffer.u_macro/A_DIN[23]
    func  slow   setup    0.1974      0.1998     -2.4  ...thread[0]...u_line_buffer.u_macro/A_MEN
    func  slow   setup    0.2086      0.2080      0.6  ...thread[3]...u_line_buffer.u_macro/A_DIN[37]
    func  slow   setup    0.2148      0.2145      0.3  u_sequencer.candidate_ctx[0][0]$_DFF_P_/D
    func  slow   setup    0.2500      0.2512     -1.1  ...thread[0]...u_line_buffer.u_macro/A_WEN
    func  fast   hold     0.1087      0.1084      0.3  buffer[2].u_buffer.u_sram.u_macro/A_DIN[19]
    ...                                                 (hold ends all within 0.4 ps)
    shift slow   setup    0.9839      0.9846     -0.7  u_stream_in.thread[1].head[0]$_DFF_PP0_/RESET_B
    ...                                                 (shift setup ends all -0.7 ps)
    correlation: PASS, every end within 20 ps
    selftest: the comparison fails on a stage figure 30 ps off, as it must

Own checks on the ECO
---------------------

All ran in the release run, after the three sign-off runs:

=================================  ==========================================================
check                              result
=================================  ==========================================================
pin table against the revision's   PASS, 225 pins equal; the self-test with ``ahb_hrdata[0]``
                                   moved by one track fails, as it must
four-state reset simulation        PASS on the ECO's final netlist
reset-domain check                 PASS on the ECO's final netlist
scan shift simulation              PASS through all eight chains, with chain 1 at 894 and
                                   chain 7 at 187 flops, as the stage traced them
proof against the patched RTL      EQUIVALENT; the revision of release 1.0 fails the
                                   same proof (NOT-EQUIVALENT, exit 1)
correlation with sign-off          PASS (above), with its self-test
=================================  ==========================================================

Release 1.0 rebuilt unchanged
-----------------------------

A clean clone of the release 1.0 commit (3adbbef) was built with ``make final`` for both outlines
beside the release run, both with ``NUM_CORES=8``. Every database of both outlines is byte for
byte the same in the two builds (SHA-256 prefixes):

============  ====================  ====================
file          base                  revision
============  ====================  ====================
3_scan.v      d28da75ecec4bb1b      (read from the base)
6_final.odb   5b6899fa4ea5d71c      f4a4bcb9248f7f42
6_final.def   a06d323607167148      9fcab3ea2d81ca74
6_final.v     5337fe2932c0bc4f      78328347c5ea9f38
6_final.spef  fa33d4cb6125a50d      c30de0fcc1dda741
============  ====================  ====================

The GDS files have the same size and differ only in records that carry the date of writing: a
one-off walk over both files' records found the library header and 498 cell headers (base) or 497
(revision) unequal, and no other record. KLayout's ``strmcmp`` finds the layouts identical (exit
0); given the revision and the ECO, it reports the new instances and exits 1.

Release 1.1 bench in states 1 to 5
----------------------------------

Commit 8bd64b8 adds a phase to the ``errors`` run of the patched bench: undefined COMMAND writes
to thread 1 in states 1 to 5 and while it issues a bin in every slot, with the checks given in the
verification document (Release 1.1 bench). ``make eco-bench`` on that commit passed (``bench``, 16
of 16 items), and the run printed::

    command states: thread 1 slice 2, 198 words over 4484 clk edges for 1122 bins, the same with
    4 undefined values in each of states 1 to 4; slice 1, 4 in state 5

The 4,484 clk edges from the first word to the last stand against 4,488 for one bin in each of the
thread's slots. The phase adds 28,143 core cycles to the ``errors`` run. The wall times below are
of the bench binaries that sign-off's ``bench`` check built for the commit before (b2bb3f7) and
for 8bd64b8, each running the twelve runs one after the other on one thread, in two passes:

=========================================  ====================  ====================
figure                                     b2bb3f7               8bd64b8
=========================================  ====================  ====================
``errors``, FIGURE cycles                  590,858               619,001
``errors``, wall time (s)                  12.2, 11.4            13.5, 12.6
all twelve runs, wall time (s)             37.3, 36.5            36.2, 36.2
=========================================  ====================  ====================

The totals moved by less than they vary from pass to pass, so the runs stay inside the 40 s that
sign-off allows them together. Commit e2b5d21 rewords comments of the phase only, and ``make
eco-bench`` passed on it too.

``signoff run signoff/cabac_eco.toml -j 2 --only lock,design,bench,faults`` on commit 8bd64b8, which
needs no layout for these checks, passed ``bench`` and ``faults``: each of the ten faults of the
configuration failed the bench (1,660 s for the ten). With the RTL of release 1.0
(``release_1_0_rtl``) the ``errors`` run fails at the first write of the first phase, as it did
before the states phase: "undefined COMMAND write of 00000000 to thread 0 in state 0 answered OKAY,
ERROR specified".

Each check of the states phase was seen to fail once. The faults are planted in a copy of the
patched RTL and bench (``runs/eco_state_faults.patch``), each switched on by a plusarg so that one
build serves every run, and the copy's ``errors`` run leaves out the phases before the states phase.
The simulator ran each fault on the bench of commit 8bd64b8 with seed 1, and the copy passes without
a plusarg. Two bad inputs are edits of the bench copy alone, and two faults change the thread state
of the copy, as the table says:

==============================  ==============================================  ==========================================================
check                           fault                                           first failure printed
==============================  ==============================================  ==========================================================
ERROR in states 1 to 5          undefined write answered OKAY in one state, a   undefined COMMAND write of 00000000 to thread 1 in state 1
                                run for each of the five                        (2, 3, 4, 5) answered OKAY, ERROR specified
state 1 throughout              undefined write taken as an abort in state 1    STATUS 00030001 before and 00030004 after the undefined
                                                                                writes, state 1 throughout needed
words go on in state 2          undefined write taken as an abort in state 2    no word of thread 1 for 2000 clk edges while it decodes
state 2 throughout              STATUS state field inverted after an undefined  STATUS 00000002 before and 00000005 after the undefined
                                write in state 2                                writes with 19 of 198 words out
words at the same clk edges     output held for 3 clk edges after an undefined  word 7 of thread 1 slice 2 54 clk edges after its first
                                write in state 2                                word with undefined writes, 52 without
a bin in every slot             bench copy: the first run's words sent 200 clk  8948 clk edges between the first and last word of thread 1
                                edges apart                                     slice 2 for 1122 bins
STATUS in state 3               undefined write taken as an abort in state 3    STATUS 00030004 after an undefined COMMAND write of
                                                                                00000000, 00030003 before
STATUS in state 4               undefined write taken as an abort and a start   STATUS 00030000 after an undefined COMMAND write of
                                in state 4, which the thread copy takes as a    00000000, 00030004 before
                                return to idle
STATUS in state 5               undefined write taken as an abort in state 5    STATUS 001f0020 after an undefined COMMAND write of
                                                                                00000000, 001f0025 before
no status bit in state 3        undefined write in state 3 sets the thread's    IRQ_STATUS 00000002 while thread 1 waits in state 3
                                done bit
no status bit after the abort   the same in state 4                             IRQ_STATUS 00000002 after the abort of thread 1
error bit alone in state 5      the same in state 5                             IRQ_STATUS 00000202 in the error stop of thread 1
abort in state 3                the abort after an undefined write in state 3   STATUS 00030003 after an abort in state 3
                                is lost
second abort ignored            thread copy: an abort in state 4 returns it to  STATUS 00030000 after an abort in state 4, 00030004 before
                                idle
abort in state 5                the abort after an undefined write in state 5   thread 1 slice 1: STATUS 001f0025, waited for state 0
                                is lost
STATUS as in the first run      bench copy: the first run's STATUS in state 3   STATUS 00030003 in state 3 with undefined writes, 00020003
                                read one macroblock lower                       without
==============================  ==============================================  ==========================================================

The same bench copy with the RTL of release 1.0 in place of the patched files fails at the phase's
first write: "undefined COMMAND write of 00000000 to thread 1 in state 1 answered OKAY, ERROR
specified". The START refused in state 5 and the done bit of the last slice are checked by tasks
of release 1.0's bench, which have their own bad inputs in the verification document.

What failed or was not checked
------------------------------

* The first version of the change, with the compare in the register block, missed setup by
  2.49 ns at the stage (above) and was replaced before any sign-off run.
* The first sign-off run of this version (a development layout before commit 1f93721) failed
  ``electrical``: the hclk register was put on the leaf of ``hold_write``, which then drove 9
  sinks against the kit's fanout limit of 8. The stage now takes the nearest leaf with room. The
  same run failed ``frozen`` on an ``except`` entry for fill that matched nothing (sign-off does
  not count fill), and ``record``, since that run did not write the run record.
* The sign-off mutant draw of the patched copy (default seed) fell on no line of the change: its
  survivors are release 1.0's (``runs/mutants.rst``). Planted faults stand in for it: the run of
  commit 172a87c had five, the release run ten, one for each term of the new decode, all caught
  (verification document, Release 1.1 bench). Of four review draws with other seeds, seed 4
  mutated an address term of the decode, which the bench caught; two of the four draws failed the
  bar over all modules on release 1.0's lines (run record "Mutants", Review draws of release 1.1).
* The scan shift simulation shifts through both new registers, but capture into them in test
  mode is not simulated, as for every register of release 1.0.
* The stage's repair (``repair_timing`` in the timing sessions) never ran: no round missed a
  target, so that code path is untried.
* The clock slew and skew rose (above), inside their limits; not repaired.
* The states phase of the bench runs on thread 1 alone, with the other threads idle, and its
  planted faults are not in the sign-off configuration. Its first version waited without a bound
  for the next word of the decoding thread, so a fault that aborted the thread there was caught
  only by the bench's watchdog; the wait now fails after 2,000 clk edges. Sign-off's ``gatesim``,
  ``coverage`` and ``mutants`` checks were not run on commit 8bd64b8.
* The timing models of the ECO were read back by ``make check-views variant=eco`` (below).
