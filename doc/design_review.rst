Design review
=============

The plan was reviewed once before design work, in three passes that each looked for one kind of
failure across the whole design: ordinary operation; limits, errors and mode changes; budgets. Each
finding gives its failing case and the fix that the plan now carries. The last column names the
testbench run (``+test=NAME`` of ``tb/cabac_tb.sv``) or the flow run in ``runs/`` that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Thread 0 still decodes slice A when a 300-word slice B arrives; one slice-end mark loses one
       of the two ends. A 5-bit window stops stalling once the last word has arrived at the input,
       four cycles before it reaches the window, so a 6-bit renormalization shifts in missing bits.
     - high
     - Four slice-end records per thread; zero fill only once the head record's word is in the
       window; the stall rule keys on that.
     - ``multislice`` (short slices behind a long one, some with cabac_zero_words, a DMA gap before
       a tlast word)
   * - DR-2
     - With one tready, a word for the full buffer of a slow skip-heavy thread blocks the stream and
       the others run dry, about 525 bins per 1,000 cycles.
     - high
     - A registered room flag per thread on the west edge and a DMA burst rule.
     - ``workload`` (unequal channels, both throughput figures), ``unequal`` (whole-slice feed
       order)
   * - DR-3
     - The first bin of macroblock k+1 needs the top neighbour's flags one cycle after the read would
       start, losing one slot per macroblock (7.8% in a slice of 90% skips).
     - medium
     - Top words of macroblock k+1 read during macroblock k; first-bin flags in word 0.
     - ``skip_runs``; the sequencer's assertion that a decoding thread never requests nothing
   * - DR-4
     - Clock gates enabled by "slot equals thread" never clock the decode, select and refill writes,
       which come two and three cycles later.
     - medium
     - Each register group is gated by the enable of the stage that writes it.
     - ``workload`` with the clock-gate cell model; an assertion per gated group that its registers
       never need to change on a disabled edge
   * - DR-5
     - A fabric reset while a table write waits leaves a live request in the core half; its late
       acknowledge answers the next access with stale data. A short core reset during a start write
       gives ERROR for a write that the core still executes.
     - high
     - Both halves reset by either reset; the core half acts only on a request edge after its own
       release; ERROR until both halves are out of reset and idle.
     - ``reset_fabric``, ``reset_pulse``
   * - DR-6
     - A slice cut after I_PCM decodes for ever on zero fill; a slice without tlast stalls for ever,
       and only rst_n ends either.
     - high
     - Error stop on a bit beyond the last valid byte or a macroblock address past PicSizeInMbs; a
       per-thread abort.
     - ``errors``
   * - DR-7
     - A locked goal of 950 bins per 1,000 cycles cannot be met with three threads (750 at most);
       five threads give 24 Mbin/s per thread.
     - medium
     - The goal counts bins per 1,000 slots of threads with a slice in progress; the rate at five
       threads is stated as too low.
     - ``workload`` prints both figures
   * - DR-8
     - Four tiers of macros need 1,357 um of height; the reduced outline is 83 um short, and shrinking
       channels pushes bitstream buffer 0 into the keep-out or moves fixed west pins onto a macro.
     - high
     - Macros and west, east and south pins placed once for the reduced outline; line buffers 2 and
       3 and the table in an east column; three tiers.
     - floorplan check on both outlines; a global route of the reduced outline
   * - DR-9
     - The decode-cycle budget left out clock-to-Q, setup, uncertainty and derate (1.43 ns), and the
       read cycle leaves 0.95 ns, not 1.2 ns, before skew.
     - medium
     - At most 6.9 ns of logic and wire in the decode cycle; capture registers within 150 um of the
       read pins, with their skew counted.
     - slow-corner timing of the placed and clock-tree design, context-store read path and
       capture-to-thread-state path

Later changes
-------------

Changes to the architecture after the first review were checked the same way: a concrete failing
case, worked through against the plan, before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - In the reduced outline, line buffer 1's pins (facing north) and the initialization table's pins
       (facing south) meet in one 81 um channel whose only exit is the table's south-west corner,
       and line buffer 3 faced line buffer 2 across their shared channel. Global routing of the
       placed design needed up to 188% of the routable tracks near (1440, 216) um, with 5.9% of the
       die over capacity.
     - high
     - Line buffer 1 moves to the foot of the east column, below the table, so every east channel
       opens west into the logic region; the column stands 48 um off the east edge, so the
       channels open east as well; line buffer 3 faces north; the clock, reset and scan pins move
       to the south edge, east of line buffer 0, the last two under line buffer 1.
     - ``runs/congestion.rst`` (global route of the reduced outline before and after)
   * - DR-11
     - A core reset pulse that arrives after a table write has reached the core but before its
       acknowledge returns answers the write with ERROR, yet the table, which a core reset keeps,
       holds the new word (33 of 70 ERROR answers in one sweep). The rule "done once with OKAY, or
       not at all with ERROR" therefore cannot hold for table writes.
     - low
     - None in the RTL: an acknowledge can always be lost after the write. The interface states
       that a table write answered ERROR may stand. Since DR-16 a core reset also clears
       ``TABLE_VALID``, so firmware reloads the whole table after it.
     - ``reset_table`` (accepts the old or the new word after ERROR, never another)

Second review
-------------

A second reading of the requirements and the plan raised six cases, each worked through by hand.
Five held against the design as it stood and are fixed below. The sixth, a DMA that samples a room
flag one edge old and sends a second burst, did not hold, because the flag keeps one word of
margin and the burst rule allows one burst per sample. The interface now states that rule
exactly, and ``multislice`` sends 32 bursts of 16 words into an idle thread, each at the earliest
cycle that the rule allows, with ``s_axis_tready`` never falling (on the earlier stream input too).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - The crossing's core half was cleared asynchronously by a reset made from ``rst_n`` and
       ``hresetn``, and the fabric half likewise. An ``hresetn`` that falls 0.1 ns before a clk edge
       changes the core half's write strobe inside the setup window of the registers and the table
       SRAM that it drives, which are not in reset, so a write can be half done. ``rst_n`` does the
       same to the fabric side. Simulation and setup and hold analysis do not show it.
     - high
     - Each half is cleared asynchronously only by its own domain's reset. The other reset arrives
       as a level through ``sync_cell`` (link and its echo after ``hresetn``, armed after
       ``rst_n``) and acts at a clock edge.
     - reset-domain check (16 crossing flops on the earlier netlists, none now);
       ``reset_pulse`` (short ``hresetn`` pulses across PARAM and START writes); ``reset_fabric``
   * - DR-13
     - An idle thread receives short slices (an all-skip P slice is about 40 bytes). Its four
       slice-end records fill while its buffer is nearly empty, so its room flag stays high, and
       the next ``tlast`` word waits in the input register with ``s_axis_tready`` low, which
       starves every other thread until firmware restarts the idle one.
     - high
     - The room flag also needs two free records, and a burst carries at most one ``tlast``.
     - ``errors`` (an idle thread fed one-word slices at the earliest legal cycle; the earlier
       stream input fails it)
   * - DR-14
     - A slice that stops in state 3 or 4 while more than a buffer of its data is still to come
       never reaches its slice-end record: the thread read nothing until the record arrived, and
       the record could not arrive past a full buffer. The order rules of the case were already
       fixed in the interface (an error stop keeps its record until the abort, and an abort of an
       idle thread is ignored).
     - high
     - States 3 and 4 read away the words of the stopped slice as they arrive. A start that the
       thread cannot take is answered with ERROR.
     - ``errors`` (1,200 and 1,500 trailing words read away after an abort and after a normal
       end; starts refused in states 1, 2, 3 and 5; the earlier thread state stays in state 4)
   * - DR-15
     - After ``hresetn`` the AHB slave stayed in reset for two more hclk cycles behind
       ``reset_sync``, yet the bus completes an address phase to it: a write in the first cycle
       was lost with OKAY, and a read returned false data.
     - medium
     - ``hresetn`` is released on an hclk edge, as AHB-Lite requires, and clears the slave
       directly; its recovery is timed with the bus budget. Only the crossing's fabric half is
       released through ``reset_sync``.
     - ``reset_fabric`` (SCRATCH write at edge 1, ID read at edge 2); recovery in the sign-off
       timing
   * - DR-16
     - A core reset while a thread initializes its contexts clears the table SRAM's address and
       enable registers during a read, which can disturb a stored word. Firmware loads the table
       once, so later slices would start from a wrong context with no error.
     - medium
     - A core reset clears ``TABLE_VALID``. Starts are answered ERROR until firmware has loaded
       the table and set the flag again.
     - ``reset_core`` (flag 0 and a start refused after the reset, then a full reload);
       ``i_small`` (reset value, starts refused)

Outline revision and closure
----------------------------

A second pass reviewed the plan's section on the outline revision before the revision was built
(RV-1 to RV-4). Findings C-1 to C-5 came from reading the landed layouts' scripts and run records
before the closure work. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - A ``[frozen]`` table that starts from the scan-inserted netlist can compare only ports,
       logic, netlist and clock tree, so its pin-order item cannot run and the revision could
       never pass.
     - high
     - The start is the base database right after stitching, written as ``base/3_scan.def``,
       which holds the same netlist and the pins.
     - the revision's whole sign-off, ``frozen`` (ports, logic, pin order) passing
       (``runs/signoff.rst``)
   * - RV-2
     - A placement blockage over the base's top 6%, or a new base stitch order, changes the base
       netlist that the requirements freeze, after its sign-off.
     - high
     - The base netlist and scripts up to stitching stay. The revision is seeded from the base
       placement; a stitch by region and module is kept as a measured fallback only.
     - ``base/3_scan.v`` keeps the SHA-256 ``d28da75e`` in every build of
       ``runs/outline_revision.rst``; attempt F3 measures the fallback
   * - RV-3
     - A seed compressed only in the north band is too dense to hold, and the stock global
       placement restarts from the core's middle and discards it.
     - high
     - The band's fill is measured first; east of the context stores the whole height above the
       east column is compressed (0.874); the revision's own global placement goes on from the
       seed incrementally.
     - attempts B to G2 at global route against the revision with its own chains
       (``runs/outline_revision.rst``)
   * - RV-4
     - ``make signoff`` and ``make ci`` built the reduced outline first, and judged both outlines
       with the base configuration.
     - low
     - Base first in both targets; the revision runs with ``signoff/cabac_revision.toml`` and
       ``-D variant=reduced`` in its sign-off and early checks.
     - ``make ci`` on a clean clone (README); ``make signoff``
   * - C-1
     - The seeded trial scaled every y by 0.9397, so every cell moved against the fixed SRAM pins
       that it serves, by up to about 70 um at the upper tier.
     - medium
     - The seed keeps every cell below the lost band in its place and compresses only the band,
       or east of the context stores the height above the east column.
     - ``flow/revision_place.tcl``; attempts B to G2
   * - C-2
     - The base fills its north band, which the revision cuts from 210.6 to 127.5 um, and the
       seed's density there was not known.
     - medium
     - The fill is measured on the base's first placement and printed by the revision's
       placement: 44.0% and 54.2%, compressed to 72.7% and 62.1%.
     - the revision's placement log (``seed:`` lines); ``runs/outline_revision.rst``
   * - C-3
     - The route gate was raised after each result, and the hot spots were not fixed.
     - medium
     - The hot spots were measured by layer and place: most overflow lay in the two narrow
       upright channels, which now stay free of cells in both outlines. The gate reads the
       router's own estimate of what detailed routing can fill.
     - ``runs/routing.rst`` (congestion by cause), ``runs/congestion_*.png``
   * - C-4
     - The reduced outline closed with a thin margin at sign-off against the flow's own report,
       and the worst paths were not named.
     - medium
     - The worst setup and hold paths of each mode are read at sign-off in both outlines,
       grouped by class and fixed where the class has a cause in the flow.
     - ``runs/signoff.rst`` (paths by class, flow-to-sign-off gap)
   * - C-5
     - The register skew read 0.326 ns (base) and 0.567 ns (reduced) without a split between the
       SRAM clock pins' early arrival and the tree's imbalance.
     - low
     - The physical design document splits the skew (Clock tree).
     - ``doc/physical.rst``, Clock tree

Late change of release 1.1
--------------------------

The change was reviewed after its patch and stage script existed, apart from their writing and
from the change's statement, the patch, the stage script and the Interface document alone. The
review simulated the crossing, the slave and the register block with every
``COMMAND`` value class and access size and 70,000 random transfers under 4,189 reset pulses of
either domain, and compared each new cone of the routed ECO netlist with the patch's equations over
200,000 register states, and found no fault in the logic. The findings are gaps in documents and
flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Firmware qualified on the base outline that writes 0, 3 or 0x10001 to ``COMMAND`` gets OKAY
       (and a start or abort) there and ERROR on the tapeout outline, and ``ID`` reads the same on
       both, so firmware cannot tell them apart.
     - medium
     - The Interface document states that ``ID`` is the same on both outlines and that only 1 and
       2 behave alike on both; the integration notes warn firmware written for the base outline.
       ``ID`` itself was left unchanged in release 1.1, because that would have been a second change
       to the frozen design. Release 1.3 of the tapeout outline reads 0x43414202 (the base outline
       keeps 0x43414201).
     - Interface document, Core registers; integration notes, Hand-off; release 1.3 bench
   * - E-2
     - The stage's timing gate read only functional ends, so a shift hold miss on the new
       register-to-scan-input links would not have failed ``make eco``.
     - low
     - The gate fails on any shift end below 0 as well.
     - ``tools/eco.mk`` (eco timing); run record "ECO of release 1.1"
   * - E-3
     - The run record that the patch's reasons cite did not exist yet, and the physical design
       document gave chain 7 as 183 flops where the release run's stitch printed 186.
     - low
     - The run record was written; the scan table names the run of each figure.
     - run record "ECO of release 1.1"; physical design document, Scan chains
   * - E-4
     - The ECO proof with the equivalence checker leaves registers unpaired and lets the golden design start in any
       state, which is weaker than a register-by-register comparison, and its failing case on
       release 1.0 had not been run.
     - low
     - The tools' notes state the proof's mode; sign-off's ``equiv`` and ``rtl`` pair the
       registers; ``eco-equivalence-selftest`` runs the proof on release 1.0.
     - ``make eco-checks``; run record "ECO of release 1.1"
   * - E-5
     - Sign-off's mutant draw of the patched copy (default seed) fell on no line of the change, so
       a wrong address or value term of the new decode would have been judged by the five planted
       faults alone, which left the address terms, the read qualifier, the flag's polarity and the
       core half's capture untried. Found in the sign-off run of commit 172a87c.
     - medium
     - Five more faults, one for each of those terms; all ten fail the patched bench.
     - ``signoff/cabac_eco.toml`` (faults); verification document, Release 1.1 bench
   * - E-6
     - ``make signoff`` ran the four-state reset simulation on the RTL only for the base and the
       revision, while the README of release 1.0 stated it for both routed designs. Found by
       reading the make rules after the release run of release 1.1.
     - low
     - ``make signoff`` runs it on both final netlists too (commit 0c8a741); it passes on both in
       the release run of commit a761c47.
     - ``make signoff``; sign-off record, Release run of release 1.1
   * - E-7
     - Review draws of mutants with seeds 1 to 4 on the patched copy: two fail the bar over all
       modules (25 and 24 of 30 caught, against 26), with survivors in release 1.0's RTL, so the
       pass with the default draw is near the bar.
     - medium
     - New phases in ``b_small`` and ``i_small`` and new slices in the ``b_small`` case (commits
       e35c8b5 to 352f91a): all four draws pass both bars on the patched copy and on release 1.0's
       RTL (27, 29, 26 and 26 of 30; 18, 17, 17 and 18 of 20), and so do the default draws (28 and
       17). Seeds 3 and 4 stay at 26: their other survivors are argued equivalent or need the
       Interface document to define PARAM0's unlisted bits; three control survivors are reachable
       and have no test.
     - run record "Mutants", Survivors of the review draws; verification document, Phases after
       the review draws of release 1.1
   * - E-8
     - A core register write queued in the AHB slave behind another core access, with a core
       reset pulse just after its address phase, can be done by the core after the reset and still
       be answered ERROR (PARAM1 held the written value in 1 or 2 of 10 trials on two of six seeds,
       release 1.0's RTL; the patched copy was not tried). The Interface document says such a write
       was done before the reset, which cleared it, or not at all. A START so queued was not tried;
       the reset clears TABLE_VALID, which refuses it. Found while looking for a test of a mutant in
       ``ahb_slave.v`` (verification work on the review draws).
     - medium
     - Release 1.3 of the tapeout outline: the core half arms again only once the fabric half has
       seen it unarmed (``unarmed`` through its own synchronizer), made in metal with spare cells.
       The base outline and releases 1.1 and 1.2 keep the fault, and the Interface document tells
       firmware for them to write its registers again after every core reset.
     - ``reset_core`` of the release 1.3 bench (queued accesses across core resets); run record
       "Metal-only change of release 1.3"
   * - E-9
     - The flow's settings kept the kit's decap cells out of the fill because they were said to
       break rule M1.b, which no run had shown, so the tapeout layout had no decap cells.
     - medium
     - A trial with decap cells in every gap of release 1.1's routed layout found no Metal1
       violation with the kit's rules; release 1.2 places them ahead of routing its tie nets, and
       sign-off's DRC of the final GDS passes.
     - ``make decap-trial``; run record "Spare cells and decap cells of release 1.2"
   * - E-10
     - The reset-domain check failed on the 50 spare registers of release 1.2, whose clocks come
       from tie cells and so belong to no clock domain.
     - low
     - The check counts a register whose clock a tie cell holds apart and fails if its clear comes
       from anything but a tie cell; its self-test wires a spare register's clear to a functional
       reset and sees the check fail.
     - ``make spares-checks`` (``reset-domains-selftest``)
   * - E-11
     - The bound on nets rerouted by the spares stage, written before the stage's first run,
       allowed 50 moved neighbours; the router moved 187, all beside the new cells.
     - low
     - The bound is 400, set after that run with its reason in the configuration; the record keeps
       the miss.
     - ``signoff/cabac_spares.toml`` (goals); run record "Spare cells and decap cells of release 1.2"
   * - E-12
     - With a table write queued behind the PARAM1 write of E-8, the crossing of releases 1.0 to 1.2
       hangs the bus: the core half acknowledges the late write after the slave has answered it with
       ERROR, the acknowledge reaches the fabric half in the cycle in which the slave hands over the
       table write, and the slave counts it as issued while the crossing never starts it ("access to
       1e90 not answered in 6000 hclk cycles"). Found by the release 1.3 bench on release 1.2's
       crossing, with the first failure of the phase taken out.
     - high
     - Release 1.3 of the tapeout outline performs no write after a core reset, so no acknowledge
       arrives late. The base outline and releases 1.1 and 1.2 keep the fault; the Interface
       document tells the chip to assert ``rst_n`` only while no core access is in flight, or to
       assert ``hresetn`` with it, which clears the slave.
     - ``reset_core`` of the release 1.3 bench (third sweep); crossing injection bench

Metal change of release 1.3
---------------------------

The crossing's new protocol was reviewed once its gate-level plan existed, apart from the fix's
writing and from the requirements, the Interface document's section on resets, the
specification's section on clocks and resets and the plan alone. The review worked the E-8 case and
the cases beside it by hand and with an event model of the protocol written from the
specification (both clock periods, synchronizers that resolve either way in their aperture). The
model reproduced E-8 on the base protocol (530 of 14,400 runs) and found no access performed
after a core reset and answered ERROR with the change, nor in 1,500 runs each of back-to-back,
overlapping and nested resets of both domains. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The core takes a read, ``ack`` is caught by the fabric half's first synchronizer flop
       before ``rst_n`` falls, and the fabric half ends the read with OKAY 18.8 ns after the fall.
       The documents did not say whether the answer registers survive the core reset, so the read
       could have returned reset values.
     - medium
     - The specification states that ``resp_rdata`` and ``resp_error`` have no reset and are loaded
       only when the core answers, and when an access counts as answered. The RTL was already so.
     - specification, Crossing timing after a reset; the sign-off ``crossings`` check (qualified
       data registers)
   * - M-2
     - A short ``rst_n`` pulse and a late sample on the ``unarmed`` and ``armed`` paths, which share
       2 Th - 3 Tc = 1.67 ns of slack that static timing does not bound, put the first core access
       answered OKAY at ``hclk`` edge 9, where the Interface document said 8.
     - low
     - The Interface document and the specification give edge 8 or 9.
     - Interface document, Resets; specification, Crossing timing after a reset
   * - M-3
     - The plan took each synchronizer stage's clock from the nearest leaf of the same tree with
       room for a load. A leaf behind a clock gate (the firmware parameters' gate) would stop the
       stage whenever the gate is shut, so the core half would never arm again after a reset.
     - medium
     - The stage script takes only a leaf that comes from a clock port through buffers, and stops
       otherwise. Both stages sit on the link synchronizer's leaf, which does.
     - ``flow/metal.tcl`` (seen to stop on the leaf of ``u_core_regs.thread[0].param0_value``);
       sign-off ``crossings`` and ``equiv`` on the final layout

Speed grade 133 MHz
-------------------

The grade's plan was reviewed once before any work on it, given the requirements, the plan, the
specification's limits of the grade, the landed documents, constraints, run records and testbench,
and the SRAM and cell Liberty. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The plan paid for an early SRAM clock from the address and write paths. Release 1.3's five
       worst setup ends at sign-off are on that side (line buffers 0 and 3 ``A_DIN``, ``A_MEN``,
       ``A_WEN`` and ``candidate_ctx``, +0.146 to +0.251 ns at 8.333 ns), so -0.58 to -0.69 ns at
       7.5 ns before any new skew. ``A_WEN`` and ``*_MEN`` need 0.49 ns of setup at the slow corner,
       and both ports of a two-port SRAM share one clock pin arrival in release 1.3.
     - blocks closure
     - A skew for each SRAM port, set on the built tree ahead of its repair
       (``flow/grade133_skew.tcl``): write ports no earlier than their launch registers, the read
       ports of the bitstream buffers and context stores early on a branch of their own, each read
       and input slack zero or more.
     - physical design document, Speed grade 133 MHz (skew per port, built and at sign-off); run
       record of the grade, Measurement and Attempts
   * - SG-2
     - Release 1.2 filled every gap of four sites or more with decap cells, leaving gaps of at most
       three sites, where the smallest buffer takes four; the revision's tree added 1,197 buffers and
       repair 163 more, and the repair after routing frees only the fill cells.
     - blocks closure
     - Spare groups at the end of placement, ahead of the tree; decap cells only in the fill steps,
       which every repair takes out first, so the last fill after the last repair places them.
     - the grade's flow logs (spares before the tree, decap count after the last repair), run
       record of the grade
   * - SG-3
     - ``candidate_ctx`` already holds the step contexts of both bin values, and the class from
       ``u_core.u_rotation.sequencer_thread`` to line buffers 0 and 3 and to ``candidate_ctx`` had
       no remedy in the plan, which also named line buffers 0 and 1.
     - wasted attempt
     - The sequencer's state, macroblock address, slice parameters, activity and column of the
       decode-stage thread are registered in its read stage (``grade133/rtl.patch``), with
       assertions that they equal the multiplexed values.
     - the class's slack before and after in the run record; the bench with the assertions
   * - SG-4
     - With ideal clocks a placement read release 1.3's worst input path at +0.83 ns against
       +0.146 ns at sign-off, and ranked the read side worse than the input side.
     - wasted attempt
     - The classes come from release 1.3's routed database retimed at 7.5 ns with propagated clocks
       and sign-off's extraction; layouts are judged from the tree on, with the designed skews in.
     - run record of the grade, Measurement (``scripts/retime.tcl``, ``scripts/timing_classes.py``)
   * - SG-5
     - The plan said 22 Mbit/s per channel. At the locked 950 bins per 1,000 slots the sustained
       rate at 133 MHz is 31.7 Mbin/s, against 33.3 Mbin/s at one bin per cycle.
     - false claim
     - The plan and the README give the peak and the sustained rate apart; the goal stays 950 per
       1,000 slots.
     - ``workload`` at ``+period_ns=7.5`` (972 per 1,000 slots, 32.4 Mbin/s sustained)

The grade's sections of the specification and the Interface document, its skew rules and the
limits were then reviewed once more, apart from the work, given only the requirements, those
sections and the limits. The review worked the loop and the crossing cycle by cycle at 7.5 ns, with
the kit's Liberty and an event model of the crossing. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The core half's ``armed`` clears after the core reset's distribution, about 4.1 ns after
       ``rst_n`` falls in the grade's layout (0.31 ns to the reset synchronizer, 3.02 ns of reset
       tree), not at the fall. With ``unarmed`` still high from an earlier reset and
       ``armed_seen`` rising at hclk edge h just after a short pulse falls, the fabric half keeps
       ``armed_seen`` high, the core half arms on the stale ``unarmed``, a request that rises at
       h+2 is performed, and the fabric half answers it ERROR: design review E-8 again. The margin
       is 2 Tc - Th, 1.67 ns at 7.5 ns and 3.33 ns at 8.333 ns, if the request can rise at h+2.
       The reset-delay bench shows the case for the crossing alone with a slave model that takes a
       waiting access at h+1. Behind the RTL's AHB slave the request rises at h+3 at the earliest,
       and the budget is two core periods (15 ns) for the reset's delay and both levels' paths
       together; the layouts have about 5 ns, but the crossing bound of 7.5 ns allowed more.
     - high
     - Closed for the grade by sign-off constraints (``constraints/cabac_133_signoff.sdc``, read
       by sign-off in the functional mode and not by the flow): rst_n to the reset synchronizer
       3.0 ns from the mean clock arrival, the synchronizer through the reset tree to ``armed``
       4.0 ns, ``armed`` and ``unarmed`` to their synchronizers 2.0 ns each, which fits the case
       that the reset-delay bench passes (reset 7.5 ns, levels 2.0 and 2.4 ns). The same bounds
       in the flow's constraints changed the grade's layout so that its final stage no longer
       converged (run record of the grade, Attempt 7), so the flow does not see them; the layout
       built without them meets them at the slow corner with +0.215, +0.413, +1.114 and +1.313 ns
       (2.54 ns, of which 2.23 ns is the port's reference, 3.35, 0.50 and 0.35 ns). Release 1.3 is
       not changed: its budget is 16.7 ns, and its layout meets it by its routed delays alone, not
       by a constraint (about 5.8 ns at the slow corner: 3.5 ns of reset tree to ``armed``, 0.43 ns
       from ``armed``, 0.37 ns from ``unarmed``, release run of 8eaf254). Releases 1.0 to 1.2 have
       the base protocol, which E-8 covers.
     - ``make grade133-reset-delay`` (49,320 trials pass at a reset of 7.5 ns; release 1.2's
       crossing fails); the grade's sign-off ``slack`` on the four bounds
   * - G-2
     - The first-OKAY counts after a core reset assumed no path delay: edge 9 also comes when the
       first hclk edge after the fall lies within the armed-clear delay, and edge 10 when the
       crossing paths take over 4.17 ns together.
     - medium
     - The counts are given with the layout's delays and the conditions under which they hold.
     - Interface document, Resets on the 133 MHz grade
   * - G-3
     - With the read port early and the write port on time, a context written through port A at
       one edge and read through port B at the next are 7.5 ns less about 0.8 ns apart; the
       Liberty has no rule across the two ports.
     - medium
     - Open: the spacing is within one clock period less the skew, and the macro's own write-to-read
       rule across ports is not in its views.
     - none yet
   * - G-4, G-5, G-6
     - The specification's skew table, read budgets and hold text did not match the skew rules as
       built; one sign was wrong; hold was derived at one corner only.
     - medium
     - Tables redone at both ends of each range and at the built values, at both corners, from
       ``scripts/sram_budget.py``.
     - specification, Speed grade 133 MHz; sign-off hold at both corners
   * - G-7
     - At three threads the idle slot's read stage names no thread.
     - medium
     - None needed: the new registers load through ``read_in_range``, so an idle slot loads no
       activity. The locked bench, in copies for three and five threads, passes 11 runs at each
       count on the grade at 7.5 ns and on release 1.3 at 8.333 ns. A copy whose idle slot loads
       thread 0's activity decodes every word right and fails only on the activity assertion,
       which is therefore what guards the idle slot.
     - ``make grade133-threads`` and its self-test (``errors`` not run at these counts)
   * - G-8
     - The registered activity and column add a multiplexer behind the select stage's next-state
       terms.
     - medium
     - Left to static timing.
     - sign-off ``slack``
   * - G-9
     - The bench evidence predates the registered activity and column, and ``errors`` fails.
     - high
     - The bench was run again after the change: 15 of 16 runs pass with the three assertions, and
       the second assertion was seen to fire on a copy with the column taken from ``dec_thread``.
       With the fabric clock at 13.5 ns in a generated copy of the bench, ``errors`` passes whole
       with seeds 1 to 3 at RTL and seed 1 on the synthesized and final netlists, though the
       sign-off command's own seed still misses an offset there. A bench of its own places an
       abort at every offset of the sweep's windows by moving the fabric clock's phase, and all 70
       pass for each of the four threads at 7.5 ns on the grade, on its RTL and its final netlist,
       and at 8.333 ns on release 1.3 (thread 0 also at 7.5 ns), so ``errors`` fails on the sweep's placement and not on the
       design. The three assertions are proved by k-induction for every
       reachable state, with reset taken once a cycle as the core's synchronizer gives it in
       functional mode.
     - ``workload`` and the other runs at 7.5 ns; ``make grade133-hclk-bench``,
       ``grade133-hclk-gates``, ``grade133-abort-offsets``, ``grade133-abort-gates`` and
       ``grade133-assertion-proof``, each
       with its self-test; ``errors`` stays a listed miss
   * - G-10, G-11, G-12
     - Stale and wrong statements in the specification's grade section.
     - low
     - Corrected.
     - specification, Speed grade 133 MHz
