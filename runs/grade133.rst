Speed grade 133 MHz
===================

Release 2.0 implements release 1.3's function again at a core clock of 7.5 ns, in the tapeout part's
outline and pins. This record holds the measurement that the grade's plan started from, the plan, and
each attempt at closing it, with the figures of the runs that made them.

Measurement
-----------

Release 1.3's routed database was timed at 7.5 ns before any change, as sign-off times it: sign-off's
own database and extraction of each corner from the release run of commit 8eaf254 (the metal
configuration's ``layout/final.odb`` and ``parasitics/*.spef``), the corner's libraries alone,
propagated clocks, and the grade's constraints (``constraints/cabac_133.sdc``: 7.5 ns in ``func``,
crossing and ``rst_n`` bounds of 7.5 ns in both modes). ``scripts/retime.tcl`` wrote every end below
+0.5 ns of setup (slow corner) or +0.3 ns of hold (fast corner), and ``scripts/timing_classes.py``
sorted them by the start and end of each end's worst path.

190 ends fail setup in ``func`` at the slow corner, with a total of -38.79 ns. Hold is untouched by
the period (worst +0.108 ns at a bitstream buffer's ``A_DIN``, as at sign-off), the scan shift mode
has no end below +0.5 ns but the ``rst_n`` bound (+0.151 ns, now 7.5 ns), and no crossing bound fails.

.. list-table:: Setup ends of ``func`` at the slow corner by class, release 1.3 at 7.5 ns (slack in ns)
   :header-rows: 1

   * - class
     - failing
     - worst
     - below -0.6
     - -0.6 to -0.4
     - -0.4 to -0.2
     - -0.2 to 0
     - 0 to +0.2
     - +0.2 to +0.5
   * - line buffer inputs (``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``)
     - 28
     - -0.687
     - 3
     - 9
     - 8
     - 8
     - 15
     - 37
   * - ``candidate_ctx``
     - 17
     - -0.619
     - 1
     - 7
     - 4
     - 5
     - 1
     - 0
   * - ports (``s_axis_tvalid`` to the input gate, ``s_axis_tready``)
     - 2
     - -0.437
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
   * - decode (read-stage thread, context capture to the decoder and thread state)
     - 8
     - -0.417
     - 0
     - 1
     - 0
     - 7
     - 64
     - 88
   * - register access (core half of the crossing and the core registers to thread state)
     - 87
     - -0.416
     - 0
     - 2
     - 41
     - 44
     - 116
     - 229
   * - select (``select_thread`` and candidates to the sequencer's thread state)
     - 21
     - -0.388
     - 0
     - 0
     - 8
     - 13
     - 27
     - 62
   * - bitstream buffer read cycle (``B_DOUT`` to capture)
     - 9
     - -0.235
     - 0
     - 0
     - 2
     - 7
     - 28
     - 27
   * - sequencer decode stage (``sequencer_thread`` to other candidates)
     - 13
     - -0.161
     - 0
     - 0
     - 0
     - 13
     - 27
     - 173
   * - context store read cycle (``B_DOUT`` to capture)
     - 5
     - -0.080
     - 0
     - 0
     - 0
     - 5
     - 9
     - 14
   * - table read cycle
     - 0
     - +0.072
     - 0
     - 0
     - 0
     - 0
     - 64
     - 0
   * - context store inputs
     - 0
     - +0.178
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - bitstream buffer inputs
     - 0
     - +0.215
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4

The classes and their causes, read from the worst path of each:

* Line buffer inputs and ``candidate_ctx`` start at ``u_core.u_rotation.sequencer_thread``. About
  2.3 ns of the ``candidate_ctx`` path (2.63 to 4.95 ns of arrival) is the fan-out of the thread
  number to the multiplexer of the 416-bit sequencer state, before any of the step logic. The tree
  clocks line buffer 0 0.12 ns and line buffer 2 0.44 ns before their registers (release 1.0's
  reduced-outline tree report), which the input side pays for.
* Register access paths run from ``u_crossing.addr`` through the core registers' address decode to
  the start and abort of every thread, which clear its window words and sequencer state (22 cells,
  6.9 ns, slews up to 0.63 ns on the decoded command).
* The read cycles of the bitstream buffers (6.58 ns access) and the context stores (6.38 ns) miss
  by the wire from the pins to the capture strips and the capture registers' setup, though the tree
  clocks those macros 0.05 to 0.78 ns early.
* The two port ends have 4.2 ns after the 3.3 ns budget, less the core's clock latency of about
  2.2 ns at the register: ``s_axis_tvalid`` reaches the input clock gate through 0.9 ns of buffered
  wire, and ``s_axis_tready`` leaves through two inverters of a 0.5 ns wire.

Plan
----

The classes gave the changes, each written down before its run:

* The decode-stage multiplexer of the sequencer's state goes into the read stage (specification,
  section "Speed grade 133 MHz"). This takes the thread number's fan-out off the ``candidate_ctx``,
  line buffer and sequencer decode-stage paths. Later, the activity and column of the thread follow,
  from the values its registers load at the edge that ends the read stage.
* Each SRAM port gets a designed skew on the built tree (``flow/grade133_skew.tcl``): the write ports
  no earlier than their launch registers, the read ports of the bitstream buffers and context stores
  early, from the input net of their leaf buffer or higher.
* The flow times the grade at 7.5 ns from synthesis on, with ``constraints/cabac_133.sdc``, so that
  the register access, select, decode and port classes are repaired toward the grade's period.
* Spare groups come at the end of placement and decap cells after the repair that follows routing
  (design review SG-2).

Attempts
--------

Figures of the flow are at the slow corner for setup and the fast corner for hold, on estimated
wires up to the tree and on the global route's parasitics at global route.

**1. All four line buffers in an east column** (commit 20b6c17). Line buffer 0 moved from the
south-west corner into the east column above line buffer 3, as the plan had it, with the line
buffers clocked 0.5 ns late. The tree stage read +0.211 ns of setup. Global routing overflowed by
29,122 tracks (the flow's limit is 10,000), with the die asking for up to 151% of what detailed
routing can fill near (1353.6, 691.2) um, at the mouth of the column's channels, and stopped
(GRT-0232). The column's two 90 um channels end at the east strip, so every wire to line buffers 3
and 0 enters from the west through the band between the context stores and the column, which also
holds the sequencer.

A first tree run of this attempt let repair rebuild logic: it read +0.199 ns inside its loop and
ended at -0.824 ns on ``candidate_ctx`` once the 479 rebuilt cones were placed. From then on the
grade's repair keeps logic from placement on (``tools/keep_logic.tcl``).

**2. The revision's macro places** (line buffer 0 back in the south-west corner). With the line
buffers clocked 0.25 ns late, the tree stage read -0.092 ns (context store 0's read cycle) and
global routing overflowed by 12,699 tracks. With the context stores' read ports moved up the tree,
the tree stage read -0.182 ns, since context store 0 reached only -0.11 ns of skew in three steps,
and the global route read -0.689 ns on line buffer 1's address. That path passed a hold delay cell
(``sg13g2_dlygate4sd3_1``, 1.6 ns) that the hold repair had put behind a long wire, because the
late clock gave the line buffer's short read-address paths a hold requirement.

**3. Line buffers on time.** The line buffers were clocked within 0.05 ns of their capture
registers, and a read port may move up to five levels. The tree stage read +0.052 ns, the global
route -0.452 ns with 13,350 tracks of overflow but no area beyond what detailed routing can fill
(GRT-9012), so detailed routing was tried with the limit raised for this run only: it ended with no
violation, and the repair after routing reached +0.006 ns on its nominal extraction, after which
30,674 decap cells went in. Sign-off's timing on this layout (``signoff run ... --only
parasitics,slack,clocks,electrical``) read -0.487 ns at the slow corner, 45 ends failing by
7.68 ns in all:

.. list-table:: Setup ends of ``func`` at the slow corner by class, attempt 3 at sign-off (ns)
   :header-rows: 1

   * - class
     - failing
     - worst
   * - ``candidate_ctx`` (from line buffer 2's capture registers, through the thread multiplexer)
     - 10
     - -0.487
   * - line buffer inputs (line buffer 1's address, from ``sequencer_thread``)
     - 3
     - -0.417
   * - bitstream buffer read cycle
     - 32
     - -0.147
   * - context store read cycle
     - 0
     - +0.062
   * - table read cycle
     - 0
     - +0.108
   * - decode
     - 0
     - +0.139
   * - ports
     - 0
     - +0.227
   * - register access
     - 0
     - +0.447

Hold was +0.020 ns at the fast corner. The two worst classes still pass the thread multiplexer,
now for the line buffer words, the activity and the column, which stayed behind ``dec_thread``.

**4. Activity and column registered, line buffers' capture registers free, a band of half density.**
The decode-stage thread's activity and column were registered too, from the values its registers
load at the edge that ends the read stage, so that the line buffer's address no longer passes the
thread multiplexer. With the line buffers' capture registers out of their strips, so that the
placer could take them toward the sequencer, global routing demand rose from 492,000 to 550,000
tracks and the overflow to 15,296. A placement band of half density beside the east column then
left five rotation-control registers beyond 200 um of a spare, and the placement stage stopped. Both
placement changes were taken back.

**5. Line buffer 3 raised by 60 um.** The channel between line buffers 2 and 3, whose mouth held
the worst overflow, was widened from 90.72 to 151.2 um, with spares at the end of placement,
decap cells in every fill step and the registered activity and column. The tree stage read
+0.203 ns and +0.100 ns, global routing 13,552 tracks with no area beyond what detailed routing can
fill, and detailed routing ended with no violation. On sign-off's extraction the final stage found
the context step into ``candidate_ctx`` from the read-stage registers at -0.12 ns and repaired for
four rounds without converging (-0.007, -0.055, -0.115 ns): each round's new wires took back what
its buffers won. That path is 6.3 ns of logic with no wire to gain, and the tree clocked
``candidate_ctx`` 0.41 ns before its launch registers.

**6. ``candidate_ctx`` clocked late.** The same layout with the 18 ``candidate_ctx`` registers
clocked 0.33 ns later by design (``flow/grade133_skew.tcl``). The tree stage read +0.129 ns and
+0.100 ns, global routing 13,659 tracks of overflow and -0.187 ns, and detailed routing ended with
no violation. The final stage's first round needed no repair:

==========================  ==========  ==============================================
mode, corner, check         worst (ns)  end
==========================  ==========  ==============================================
func, slow, setup           +0.1934     ``u_sequencer.candidate_ctx[0][1]``
func, fast, hold            +0.0806     ``se_data[15]``
shift, slow, setup          +0.6626     ``u_sequencer.thread[3].state_q[304]`` reset pin
shift, fast, hold           +0.1032     ``se_data[15]``
==========================  ==========  ==============================================

The layout holds 65 spare groups (845 cells) with every control register within 200 um of a spare
of each kind, 24,824 ``sg13g2_decap_8`` and 4,514 ``sg13g2_decap_4`` placed in the last fill, and
735,645 um2 of cells at placement (54.3% of the core's free area).

**7. Crossing levels bounded to 2 ns** (commit 42af89a, taken back in 336edeb). After the
grade's review (design review G-1), ``armed`` and ``unarmed`` were bounded to 2 ns each, to keep
the core reset's delay to ``armed`` and both levels' paths under two core periods by constraint.
The constraint changed the synthesized netlist and the placement, and the new layout's final stage
found the output FIFO's entries (``u_se_out.entry[*].value[38]``) at -0.10 ns; its repair made
the next round worse (-1.46 ns into ``u_core.thread[0].u_state.word_high[1]``, from a context
store's capture register through a weakly driven long wire), and the run was stopped. The
constraint was taken back, and the grade was built again from the netlist of attempt 6, which the
synthesis gave again byte for byte. The layout's own delays meet the budget (design review G-1).
The final stage's repair is therefore untried on a converging case: every round that repaired in
attempts 5 and 7 left the layout worse.

Sign-off
--------

The layout of attempt 6, built again from a clean build folder at commit 58391e1 on 8 threads
(``make grade133-synth`` and ``make final views variant=grade133``, the same netlist and the same
final-stage figures to 0.1 ps), was signed off with ``signoff run signoff/cabac_133.toml --record -j 8``
at that commit, with the sign-off constraints of design review G-1
(``constraints/cabac_133_signoff.sdc``) in the functional mode. The verdict is **SIGNOFF OPEN**:
every check passes but ``bench``, ``gatesim``, ``coverage`` and ``mutants``, whose open items all
come from the one run ``errors`` at 7.5 ns (``tb/pending``; verification document, Speed grade 133
MHz). Its figures went to ``runs/signoff.csv`` (``cabac-133``). In place of the command's
coverage and mutant draw, the project's own count reaches 99.5% of lines and 98.3% of branches
over the 11 runs that pass, and its own draw catches 30 of 30 and 19 of 20 at commit 7aa77eb, with
five runs written for its survivors and a proof for the sixth (verification document, Own mutant
draw); neither closes the command's items.

.. list-table:: The grade at sign-off against release 1.3 (release run of 8eaf254)
   :header-rows: 1

   * - figure
     - release 1.3 at 8.333 ns
     - grade at 7.5 ns
   * - setup, ``func``, slow corner
     - +0.146 ns
     - +0.193 ns (``candidate_ctx[0][1]`` from line buffer 3's capture register)
   * - hold, fast corner
     - +0.108 ns
     - +0.105 ns (bitstream buffer 2 ``A_DIN[14]``); output hold +0.141 ns (``se_data[15]``)
   * - shift mode, setup and recovery at the slow corner
     - +0.984 ns
     - +0.663 ns (``rst_n`` recovery, bound 7.5 ns); setup +5.41 ns
   * - port register skew, ``clk``, slow corner
     - 0.121 ns
     - 0.169 ns (of 0.5 ns)
   * - clock pin slew, typical corner
     - within 150 ps
     - 140.8 ps (of 150 ps)
   * - IR drop, VDD and VSS
     - 0.141%
     - 0.159% and 0.117%
   * - power on the workload, typical corner
     - 32.8 mW
     - 41.0 mW (clock 9.65 mW, macros 3.15 mW, leakage 0.035 mW)
   * - cell area, wire length
     - not compared here
     - 804,190 um2; 3,766,103 um
   * - cells (buffers and ties aside)
     - not compared here
     - 31,331 (synthesis 32,875 with them)
   * - DRC, LVS, antenna, routing
     - 0, clean, 0, 0
     - 0, clean (89,379 instances, 47,814 nets), 0, 0 violations and 0 opens of 47,162 nets
   * - final netlist against the synthesized netlist (``equiv``)
     - proved
     - proved: 6,915 registers, 105 outputs, 3,396 macro inputs
   * - final netlist against the RTL (``rtl``)
     - passes
     - passes, but 7 of 24,246 compare points (``u_core.u_context_init.write_context[*]``) rest on
       20,000 random cycles, not on a proof; the equivalence tool proves the routed netlist equal to
       the RTL (``make grade133-equivalence``: equivalent, registers free, scan held off), and
       release 1.2's database fails the same proof (its self-test)
   * - workload
     - 972 bins per 1,000 slots
     - 972 (32.4 Mbin/s sustained per thread)

The verdict lines of that run (check times left out):

.. code-block:: text

   signoff 1.6d: cabac-133 (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   OPEN  bench        15 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  macros       19 of 19 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN cabac-133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The classes of the measurement, on the grade's sign-off database and extraction
(``scripts/retime.tcl`` with the grade's constraints, ``scripts/timing_classes.py``; every end below
+0.5 ns of setup in ``func`` at the slow corner):

.. list-table:: Setup ends of ``func`` at the slow corner by class, before (release 1.3 at 7.5 ns) and after (the grade)
   :header-rows: 1

   * - class
     - failing before
     - worst before (ns)
     - failing after
     - worst after (ns)
     - ends below +0.5 ns after
   * - line buffer inputs
     - 28
     - -0.687
     - 0
     - +0.356
     - 2
   * - ``candidate_ctx``
     - 17
     - -0.619
     - 0
     - +0.194
     - 11
   * - ports
     - 2
     - -0.437
     - 0
     - +0.301
     - 1
   * - decode
     - 8
     - -0.417
     - 0
     - +0.218
     - 6
   * - register access
     - 87
     - -0.416
     - 0
     - +0.360
     - 4
   * - select
     - 21
     - -0.388
     - 0
     - +0.403
     - 5
   * - bitstream buffer read cycle
     - 9
     - -0.235
     - 0
     - +0.240
     - 15
   * - sequencer decode stage (``sequencer_thread``)
     - 13
     - -0.161
     - 0
     - above +0.5
     - 0
   * - context store read cycle
     - 5
     - -0.080
     - 0
     - +0.206
     - 16
   * - table read cycle
     - 0
     - +0.072
     - 0
     - above +0.5
     - 0
   * - line buffer read cycle
     - 0
     - above +0.5
     - 0
     - +0.422
     - 1
   * - context store inputs
     - 0
     - +0.178
     - 0
     - above +0.5
     - 0
   * - bitstream buffer inputs
     - 0
     - +0.215
     - 0
     - above +0.5
     - 0
   * - in all
     - 190 (-38.79 ns)
     - -0.687
     - 0
     - +0.194
     - 61

The sign-off constraints of G-1 hold at the slow corner with +0.215 ns (``rst_n`` to the reset
synchronizer, 3.0 ns from the mean clock arrival), +0.413 ns (the synchronizer through the reset
tree to ``armed``, 4.0 ns), +1.114 ns (``armed``, 2.0 ns) and +1.313 ns (``unarmed``, 2.0 ns).
Each SRAM port's skew and slacks were measured on the same database (``make grade133-sram-ports``;
physical design document, Speed grade 133 MHz): every read and input slack is zero or more at
both corners.

Data-net slews are not limited below the Liberty's own limits: 4,740 pins have a slew above 0.7 ns
at the slow corner in ``func``, the worst 2.42 ns (``rebuffer10214/A``, within its limit of
2.51 ns), read with a 0.7 ns limit set in a session of OpenROAD on sign-off's database. The
timers agree on them all the same (below).

Correlation
~~~~~~~~~~~

The final stage's own rounds time on the router's timer. Against sign-off, its setup ends agree
within 1.5 ps and its register hold ends within 0.2 ps, but every output port's hold end reads
60.7 to 60.8 ps worse (``se_data[15]`` +0.0806 against +0.1413 ns). The cause was read from both
timers' path reports on the same database and extraction: for the hold check of an output port
against its ``-reference_pin``, the router's timer takes the reference pin's late clock arrival
(0.9942 ns) with 0.0339 ns of reconvergence credit, where OpenROAD, sign-off's timer, takes its
early arrival (0.8996 ns) with none; 0.0946 - 0.0339 = 0.0607 ns. Both choose a reference register
of the same arrival (``irq_enable[11]`` and ``irq_enable[2]``), and both compute the same mean
clock arrival (0.9468 and 0.9469 ns at the fast corner). The router's timer errs on the safe side
for the stage's repair decision.

The grade's final report is therefore OpenROAD's, on the final stage's extraction, one session
each mode and corner, with sign-off's constraints of each mode, the G-1 bounds in ``func``
included (``make grade133-final-report``, ``flow/final_report.tcl``). ``make
grade133-correlation`` finds it equal to sign-off's slack on the five worst ends of each mode
and corner, and on the two further ends that sign-off ranks among its five, to 0.1 ps (22 ends,
limit 20 ps); its self-test fails on a figure moved by 30 ps.
