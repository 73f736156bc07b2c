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

The layout holds 69 spare groups (897 cells) with every control register within 200 um of a spare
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
