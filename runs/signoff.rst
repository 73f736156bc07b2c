Whole sign-off of both outlines
===============================

SRAM spacing
------------

The SRAM cut-out check (``scripts/macro_drc.py``, kit's main deck only, flat) on the base layout
as commit 2a24de6 builds it (a build folder of its own from scratch, whose five database files
equal the hashes recorded then): it fails, with NW.b 32 and M2.b 8,800 markers within 2 um of the
SRAMs, along the shared edges of the five back-to-back pairs (among them (400.510, 953.090) and
(891.860, 423.890) um, places that the report which found them names), beside 5,120 of the kit's
own off-grid Metal1 pin markers of the five single-port SRAMs.

Stage and sign-off, 0.72 um (commit a166e1f): ``make signoff`` on a clean clone, started at
13:17:21 on 2026-12-23, built all six layouts; the spacing stage moved 5 SRAMs in each outline and
routed 1,519 to 1,522 nets again with no router violation, and the 21 database files equalled the
local build's hashes. Sign-off then failed drc on the base, the revision and the grade: NW.b1,
660 markers each (1.8 um between NWell of different nets, as sign-off reads two black-box SRAMs),
in the 0.72 um gaps. The run was stopped at 14:10, before its other three sign-off runs ended.

Stage and sign-off, 1.89 um (commits 25be6c7 and 26d4bb8; the grade's clock-leaf step 03370e7 and
36cdb28): a local build of the six layouts on 8 threads (the grade on 6, then 4), its 21 database
files written to ``runs/databases.sha256``; the five final netlists equal those of the tagged
releases. Each route stage moved 5 SRAMs and routed about 1,520 nets again with 0 router
violations. The final stages needed no repair round: the ECO read +0.146 ns setup and +0.109 ns
hold at its first round, the spares +0.142 ns, the grade +0.191 ns and +0.081 ns. The sign-off runs
were started by hand with the recipe's command, three at a time, on 2026-12-23::

    14:23  grade133  (layout without the clock-leaf step) SIGNOFF FAIL: clocks, 157.65 ps of
                     clock slew at the typical corner (limit 150) on three registers of u_stream_in
    14:24  base      SIGNOFF PASS cabac-base: 30 passed         setup +0.036, hold +0.090 ns
    14:25  reduced   SIGNOFF PASS cabac-reduced: 31 passed      setup +0.148, hold +0.108 ns
    14:43  eco       SIGNOFF PASS cabac-eco: 32 passed          setup +0.148, hold +0.108 ns
    14:44  spares    SIGNOFF PASS cabac-spares: 31 passed       setup +0.144, hold +0.108 ns
    14:46  metal     SIGNOFF PASS cabac-metal: 32 passed        setup +0.144, hold +0.108 ns
    15:08  grade133  (with the clock-leaf step) SIGNOFF OPEN cabac-133: 26 passed; open: bench,
                     coverage, mutants, gatesim; setup +0.191, hold +0.105 ns, clock slew 129.57 ps

Excerpts of the six sign-off logs (``build/signoff/NAME.log``), in the order base, reduced, ECO,
spares, metal change and grade::

    PASS  clocks       16 of 16 items passed, 555 s
    PASS  lvs          13 of 13 items passed, 677 s
    PASS  drc          3 of 3 items passed, 829 s
    SIGNOFF PASS cabac-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  clocks       16 of 16 items passed, 275 s
    PASS  lvs          13 of 13 items passed, 716 s
    PASS  drc          3 of 3 items passed, 804 s
    SIGNOFF PASS cabac-reduced: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lvs          13 of 13 items passed, 922 s
    PASS  drc          3 of 3 items passed, 925 s
    PASS  clocks       16 of 16 items passed, 970 s
    SIGNOFF PASS cabac-eco: 32 passed; not applicable: rebuilt, levels
    PASS  lvs          13 of 13 items passed, 770 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  clocks       16 of 16 items passed, 998 s
    SIGNOFF PASS cabac-spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  clocks       16 of 16 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1237 s
    PASS  lvs          13 of 13 items passed, 1332 s
    SIGNOFF PASS cabac-metal: 32 passed; not applicable: rebuilt, levels
    PASS  clocks       16 of 16 items passed, 640 s
    PASS  lvs          13 of 13 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1048 s
    SIGNOFF OPEN cabac-133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The base's setup slack fell from +0.054 to +0.036 ns on the nets that the stage routed again; the
other outlines are within 3 ps of release 1.3's figures. The grade's far leaf
(``clknet_leaf_3__00747_``, 818 um, one sink 480 um from its driver) read 140.02 ps with the 0.72
um gap; the clock-leaf step gives its three far sinks a buffer of their own, after which the
worst clock slew is 129.57 ps. The new buffer clocks three slice-data port registers later, and the
port register skew rose from 0.169 to 0.426 ns, within the 0.5 ns of the port budgets.

The SRAM cut-out check with both decks on the six layouts (``make macro-drc``, metal 14:35 to
about 15:30 on 6 jobs, the other five together 15:27 to 16:36 on 3 jobs each): PASS on all six, no
judged marker, the kit's own off-grid Metal1 pin markers 5,120 in each. Then, on the same build:
final floorplan checks of base and reduced PASS, ``check-floorplan-space-selftest`` fails as it
must, pin tables of ECO, spares, metal and grade PASS, correlations of ECO, spares, metal and grade
PASS (every end within 20 ps), grade SRAM ports PASS, ``check-views`` of all six PASS (410 items
within 5 ps).

Recipe at 1d6518a (SRAM spacing of 1.89 um)
-------------------------------------------

``make signoff`` on a clean clone of commit 1d6518a, started by hand at 20:36:16 on 2026-12-23,
with ``build/`` a link to a cache folder of its own; the clone's working tree was clean after the
run, so the pictures came out byte for byte as committed. The clone has no locked copies beside
it, so ``lock`` was not applicable in its sign-off runs; ``signoff lock`` in the working tree
passes (50 files). Beside it ran, from 22:37 to 22:53, a continuous-integration run on 8 cores
(clean clone of a7a87f8). Time line and verdicts::

    20:36  build of all six layouts and views; route stages moved 5 SRAMs each, 0 router
           violations
    21:00  pictures; databases-rebuilt: 21 files OK, self-test fails on a changed hash
    21:01  grade133  SIGNOFF OPEN cabac-133 (not signed off): 25 passed; open: bench, coverage,
                     mutants, gatesim; setup +0.191, hold +0.105 ns                 ends 21:28
    21:02  base      SIGNOFF PASS cabac-base: 29 passed; setup +0.036, hold +0.090  ends 21:23
    21:03  reduced   SIGNOFF PASS cabac-reduced: 30 passed; +0.148, +0.108          ends 21:24
    21:23  eco       SIGNOFF PASS cabac-eco: 31 passed; +0.148, +0.108              ends 21:59
    21:24  spares    SIGNOFF PASS cabac-spares: 30 passed; +0.144, +0.108           ends 21:50
    21:28  metal     SIGNOFF PASS cabac-metal: 31 passed; +0.144, +0.108            ends 22:08
    22:08  SRAM cut-out check of the six layouts, one after another on 12 jobs (the recipe's
           ``make macro-drc-all``)
    22:47  make stopped by hand, with the base's check still running (see below)
    22:47  the recipe's lines after the SRAM cut-out check started by hand (below); they ended
           at 00:13 with status 0: reset, reset-domain, scan-flush and final floorplan checks of
           base and revision, the floorplan self-tests, the ECO's, spares' and metal change's
           pins, equivalence, spare distance (spares: PASS, 1,056 registers; metal: 8 pairs
           beyond 200 um, a figure), crossing benches, correlations and self-tests, the grade's
           pins, correlation, SRAM ports, equivalence, errors run with hclk at 13.5 ns, own
           coverage (99.5% lines, 98.3% branches), abort bench on RTL and flat netlists, three
           and five threads (44 runs), assertion proof, own mutant draw (30 of 30, 19 of 20 in
           control), survivor runs and the proof for c08, each with its self-test, and
           check-views of all six outlines (12 timing model checks PASS, 410 items within 5 ps)
    22:48  SRAM cut-out check of the five other layouts started again by hand, 2 jobs each;
           PASS on all five by 00:56
    23:01  SRAM cut-out check of the base started again by hand, 4 jobs; PASS at 00:12
    00:17  the recipe's self-tests of the SRAM checks, by hand: the cut-out check fails on the
           abutting context stores (main NW.b 8, M2.b 1,044) and the table pair (M2.b 2,576),
           the final floorplan check on two SRAMs that meet; ended 00:39

Sign-off's slacks, drc and lvs equal those of the local build of 26d4bb8 and 36cdb28 (SRAM spacing
above), and so do the 21 database files.

The recipe's SRAM cut-out check runs the six layouts one after another, each on 12 jobs. Each
layout's 26 deck runs (13 windows, two decks) took 13,246 s in sum on the base, and the last of
them is one maximal-deck run of up to 25 minutes (a line buffer's window), so that the six would
have taken about four hours. At 22:47 the make was stopped, and the remaining lines of the recipe
were run by hand in the same clone: the check of the five other layouts with the recipe's command,
side by side on 2 jobs each, with ``MACRO_DRC_DIR`` set to a folder of each layout's own, and the
recipe's lines after the check (reset checks to ``check-views``) from a make file that includes the
project's and holds those lines unchanged. The first start of the five, at 22:47, shared the recipe's folder of SRAM-alone reports
(``--alone``) with each other and with the base's call: within a minute one of them ended with a
Python error on a copy of an SRAM's GDS that another had already moved, and the 1P_256x64 reports
in the folder were deleted as stale. The base's call, which had read the folder at its start,
failed at its end on the missing report (``macro_drc: FAIL: RM_IHPSG13_1P_256x64_c2_bm_bist alone,
main: deck run ended with 0, report missing``), not on a marker. The five were stopped and started
again at 22:48, and the base at 23:01, each with a copy of the folder of its own
(``MACRO_DRC_DIR`` set to ``build/flow/checks/macro_drc_VARIANT``). At 1d6518a the check took no
lock on that folder, so calls that shared it at once could fail; a missing or unreadable report
fails the check, and by reasoning, not by test, the race could not make it pass, since it could
only take the kit's own markers away. Commit db1fb9a runs and reads the SRAM-alone reports under an
exclusive lock on the folder, before the window runs: three calls started at once on the abutting
table pair with one shared folder (main deck, by hand, 00:57 to 01:02 on 2026-12-24) each failed
with M2.b 2,576 judged and 2,048 of the kit's own markers, one of them running the SRAM-alone decks
and the other two waiting for it and reading its reports.

The SRAM cut-out check of the six layouts (``make macro-drc``, both decks, reports in
``build/flow/checks/macro_drc_VARIANT``): PASS on each, no judged marker, and 5,120 of the kit's own
off-grid Metal1 pin markers in each. The markers outside the judged areas were then read from the
same reports, each marker's box against its window (the SRAM's box grown by 20 um), by a reading
run by hand that is not part of the project; its count of such markers equals the check's own in
every layout::

    layout     outside the judged areas   within 1 um of the window's edge   farthest from it
    base                        58,862                             58,862          0.260 um
    reduced                     59,943                             59,943          0.260 um
    eco                         59,943                             59,943          0.260 um
    spares                      69,229                             69,229          0.260 um
    metal                       69,229                             69,229          0.260 um
    grade133                    70,430                             70,430          0.275 um

Every such marker of both decks, in all six layouts, reaches within 0.275 um of its window's edge,
where the cut clips shapes; none lies in the logic area away from it. The same reading with
a bound of 0.1 um puts 77 of the base's markers farther in, so it does tell the two apart.

Release recipe at f41237e
-------------------------

``make signoff`` ran whole on a clean clone of commit f41237e (the recipe with every own check
added since 482d037), started by hand and left to itself from 08:37:51 to 11:13:00 on 2026-12-22:
155 minutes on the machine's 15 cores, exit 0. Beside it ran, from about 09:00 to 09:08, the
directed abort bench on the new netlists and on RTL (up to four simulations of one core each). The
clone's working tree was clean after the run, so the pictures came out byte for byte as committed.
Time line and verdicts::

    08:38  build of all six layouts and views
    09:00  pictures; databases-rebuilt: 21 files OK, self-test fails on a changed hash
    09:00  grade133  SIGNOFF OPEN cabac-133 (not signed off): 25 passed; open: bench, coverage,
                     mutants, gatesim                                          ends 09:27
    09:01  base      SIGNOFF PASS cabac-base: 29 passed                        ends 09:21
    09:02  reduced   SIGNOFF PASS cabac-reduced: 30 passed                     ends 09:23
    09:21  eco       SIGNOFF PASS cabac-eco: 31 passed                         ends 09:56
    09:23  spares    SIGNOFF PASS cabac-spares: 30 passed                      ends 09:49
    09:27  metal     SIGNOFF PASS cabac-metal: 31 passed                       ends 10:03
    10:03  own checks, all passing; end times from their output folders:
    10:10  those of 482d037's recipe up to the grade's (listed below for that run)
    10:13  grade's errors run with hclk at 13.5 ns on its synthesized and final netlists
    10:17  grade's own coverage: 99.5% lines, 98.3% branches
    10:20  directed abort bench, every thread, and its self-test
    10:23  three and five threads: 44 runs pass, self-test passes
    10:27  assertion proof: state 110 s, step 80 s, parameters 50 s; self-test passes
    10:50  own mutant draw, 8 jobs: 30 of 30 (bar 26), 19 of 20 in control (bar 14); self-test:
           reset_table alone misses the bars, three caught mutants not proved equivalent
    11:08  survivor runs 5 of 5 on each copy, self-test 10 of 10; c08 proved equivalent
    11:13  check-views of all six outlines: timing model check slow and fast PASS (410 items
           within 5 ps)
    11:13  make ends with status 0

The grade's figures equal those of its record run (setup +0.19348 ns, hold +0.10464 ns,
41.02 mW). The sign-off runs took 20 to 36 minutes each, against 57 to 86 minutes at 482d037,
whose run had more work beside it (simulations and proofs on up to four cores and a
continuous-integration run on 8); the cause of the rest of the difference was not looked for. The
21 database files of releases 1.0 to 1.3 came out byte for byte after the comment changes of
f41237e in the flow's configuration, corner, final and pin scripts.

The directed abort bench on flat netlists (``grade133-abort-gates`` and its self-test) joined the
recipe after this commit, at b12220f, and was run on its own on this run's netlists: 8 runs pass
in 3 min 50 s, the self-test in 28 s. The SRAM cut-out check joined the recipe later still (Recipe at
1d6518a).

Release recipe with the 133 MHz grade
-------------------------------------

``make signoff`` ran once whole on a clean clone of commit 482d037, started by hand and left to
itself from 15:55 to 20:01 on 2026-12-21 (246 minutes on the machine's 15 cores, with other work
beside it: simulations and proofs on up to four cores, and a continuous-integration run on 8 cores
from 19:14 to 19:34). It built the base outline, the revision, the ECO, the spares and the
metal change in a chain on 8 threads, and the grade beside them on 6, with every outline's views
and pictures (the pictures came out byte for byte as committed), found the 21 recorded database
files of releases 1.0 to 1.3 byte for byte (``make databases-rebuilt``), ran the sign-off
command on the six configurations three at a time on 5 threads each, and then the own checks. The
runs had no release bars, and the clone had no locked copies beside it, so ``lock`` was not
applicable there; ``signoff lock`` in the working tree passes (50 files). Time line and verdicts::

    15:55  build of all six layouts and views
    16:45  pictures, databases-rebuilt: 21 files OK, self-test fails on a changed hash
    16:45  grade133  SIGNOFF OPEN cabac-133 (not signed off): 25 passed; open: bench, coverage,
                     mutants, gatesim                                          ends 17:53
    16:46  base      SIGNOFF PASS cabac-base: 29 passed                        ends 17:43
    16:47  reduced   SIGNOFF PASS cabac-reduced: 30 passed                     ends 17:45
    17:43  eco       SIGNOFF PASS cabac-eco: 31 passed                         ends 19:05
    17:45  spares    SIGNOFF PASS cabac-spares: 30 passed                      ends 18:53
    17:53  metal     SIGNOFF PASS cabac-metal: 31 passed                       ends 19:19
    19:19  own checks, all passing:
           reset_x, reset domain check, scan_flush and floorplan check of base and revision
           eco, spares and metal pins: 225 equal the revision's; equivalence: PASS (eco, spares,
           metal, grade133), each with its self-test; correlation: PASS, every end within 20 ps (4)
           spare distance: PASS (spares, 1,056 registers); metal: 8 pairs beyond 200 um (a figure)
           grade133 pins: PASS, 225 equal release 1.3's; pin source: PASS; sram ports: PASS, 21
           crossing_reset_delay: PASS at D_RST 7.5 ns; coverage: 99.5% lines, 98.3% branches
           hclk_bench on the synthesized and final netlists: PASS
           timing model check slow and fast: PASS (410 items within 5 ps) for all six outlines
    20:01  make ends with status 0

The grade's figures equal those of its record run at 58391e1 (setup +0.193479 ns, hold +0.10464
ns, port register skew 0.1687 ns, clock slew 140.764 ps, 41.02 mW, IR drop 0.1585%), and its
four open checks are the items of ``tb/pending``. The directed abort bench, the runs at three and
five threads, the proof of the decode-stage assertions, the own mutant draw with its survivor runs
and the proof for its survivor c08 joined the recipe after this commit and were run on their own
(verification document, Speed grade 133 MHz). Run as the recipe runs them, one after another
with the mutant draw on eight cores (``SIGNOFF_MUTANT_JOBS``), they all passed at commit 4559435 in
48.5 minutes on an idle machine, so the recipe with them came to about 4 hours 55 minutes by that
sum; it ran whole at f41237e (above).

Release run of release 1.1
--------------------------

A clean clone of commit a761c47, beside the project's folder so that ``lock`` compares the locked
limits, was given to ``make signoff`` with ``SIGNOFF_ARGS=--release`` (``NUM_CORES=8``, the three
sign-off runs side by side with 5 threads each, 80 minutes in all). It built the base
outline, the revision from the base's ``3_scan.v``, the patched copy and its synthesis, the ECO on
the revision's routed database, their views and pictures, then ran the three configurations whole
with the release bars, and the own checks::

    SIGNOFF PASS cabac-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cabac-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cabac-eco: 32 passed; not applicable: rebuilt, levels
    lock: PASS in all three; record: PASS in all three (22 items each)
    reset_x: PASS (RTL, and the final netlist of base, revision and ECO)
    reset domain check: PASS                       (final netlist of base, revision and ECO)
    scan_flush: PASS (base), PASS (reduced)        chains 0 to 6 of 893, chain 7 of 186
    scan_flush: PASS (eco)                         chain 1 of 894, chain 7 of 187, the rest 893
    floorplan check: PASS (base), PASS (reduced)
    eco pins: PASS, 225 pins equal the revision's  (self-test fails on a moved pin, as it must)
    equivalence: PASS (eco)                        (the revision of release 1.0 fails it, as it must)
    correlation: PASS, every end within 20 ps      (self-test fails on a figure 30 ps off, as it must)

The same run on commit 8f59e85, two hours before, gave the same verdicts in 83 minutes; its
``make signoff`` ran the four-state reset simulation on the RTL and the ECO's netlist only, and
commit 0c8a741 added the base and revision netlists (design review E-6). The databases of both
runs are byte for byte those of the full run with ``--record`` on a clean clone of commit 172a87c (SHA-256 of ``6_final.odb``: base ``5b6899fa``, revision
``f4a4bcb9``, ECO ``8cf94a95``), whose figures ``runs/signoff.csv`` holds and ``record`` compared;
base and revision are also those of release 1.0 (run record "ECO of release 1.1", Release 1.0
rebuilt unchanged). The base and revision figures are those of the release run of release 1.0
below. The ECO's figures against the revision's, its ``frozen`` figures and the correlation of its
stage with sign-off are in the run record "ECO of release 1.1".

Release run of release 1.0
--------------------------

A clean clone of commit 1933813 was given to ``make signoff`` with ``SIGNOFF_ARGS=--record``
(``NUM_CORES=8``, the two sign-off runs side by side with 7 threads each, 58 minutes in all). It
built the base outline, then the revision from the base's ``3_scan.v`` (SHA-256 ``d28da75e``, as in
every build of this session), their views and pictures, ran both configurations whole and then the
own checks::

    SIGNOFF PASS cabac-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cabac-reduced: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    reset_x: PASS
    reset domain check: PASS                       (final netlist of each outline)
    scan_flush: PASS (base), scan_flush: PASS (reduced)   chains 0 to 6 of 893, chain 7 of 186
    pass utilization 49.7% (cells 764058 um2, free 1538125 um2)
    pass utilization 56.0% (cells 758809 um2, free 1354348 um2)
    pass macros and pins agree with the base outline
    floorplan check: PASS

``lock`` has nothing to judge in a clone outside the project's own folder, which holds no copy of
the locked limits to compare with; in the project's folder ``signoff lock`` passes. The revision's
``frozen`` check passes on ports, logic and pin order, with 15,179 cells added, 7,494 removed,
1,253 resized and 30,532 moved against ``base/3_scan.def`` (buffers, tree, fill and hold cells
are the added ones, the removed ones the synthesis buffers that placement takes out).

=======================================  =================  =================
figure                                   base               revision
=======================================  =================  =================
setup slack, func, slow (ns)             +0.054             +0.149
setup slack, shift, slow (ns)            +1.000             +0.985
hold slack, fast (ns)                    +0.089             +0.108
flow's final report, setup / hold (ns)   +0.326 / +0.095    +0.154 / +0.090
clock skew at registers (ns)             0.411              0.300
port register skew (ns)                  0.138              0.120
static IR drop                           0.112%             0.121%
power on the workload (mW)               33.2               32.8
placed cells                             45,213             45,719
standard-cell area (um2)                 764,058            758,809
utilization (specification)              49.7%              56.0%
signal wire length (um)                  3,634,840          3,460,587
global-route overflow (tracks)           7,600              8,034
router and DRC violations                0                  0
die area (um2)                           3,061,894          2,877,958
mutants caught, all and control          28/30, 17/20       28/30, 17/20
coverage, lines and branches             99.6%, 98.8%       99.6%, 98.8%
throughput (bins per 1,000 slots)        972                972
=======================================  =================  =================

The release bars were then run on the same layouts, 4 threads each (about 50 minutes)::

    signoff run signoff/cabac.toml -D variant=base -D flow=flow -j 4 --release
    signoff run signoff/cabac_revision.toml -D variant=reduced -D flow=flow -j 4 --release
    SIGNOFF PASS cabac-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cabac-reduced: 30 passed; not applicable: lock, rebuilt, levels, faults

Against the runs before the closure work (commit 061f800, below), the base gave up setup margin
(+0.282 to +0.054 ns) for half the routing overflow, and the revision, now from the frozen
netlist, gained it (+0.026 to +0.149 ns). The base's worst path is setup 1 of the classes below,
which stays open.

Hold margin after routing
-------------------------

A clean clone of commit 242d5a0, which keeps the 0.1 ns hold margin after routing in both
outlines, was given to ``make signoff``. The revision's hold class closed: its worst hold path at
the fast corner rose from +0.042 to +0.108 ns (bitstream buffer 2's write data now), and its setup
stayed at +0.149 ns. The base outline failed::

    FAIL  slack        41 of 42 items passed, 912 s
            fail setup/func/slow_1p08V_125C: -0.12776 ns (at least 0), u_core_regs.table_half$_DFFE_PP0P_/Q
            to u_core.u_table.u_sram.u_macro/A_BM[32]; 4 of 13676 endpoints miss, by 0.5085 ns in all

The hold repair after routing had buffered the table's inputs, while the flow's final report,
on its extraction scaled for the slow corner, still read +0.192 ns on the path. The repair after
routing extracts one nominal model for both corners, so it judges setup on wires about 11% faster
than sign-off's slow corner, and even the final report reads this path 0.32 ns better than
sign-off. Both runs were stopped after the slack check. Commit 1933813 keeps 0.1 ns in the
revision and 0.02 ns in the base.

First sign-off of the revision from the frozen netlist
------------------------------------------------------

Both outlines were built from commit e4ea764 in build folder flow (base first, then the revision
from the base's ``3_scan.v``, 8 threads, about 4 minutes each from synthesis on) and given to the
sign-off command whole, side by side with 7 threads each and ``--record``::

    signoff run signoff/cabac.toml -D variant=base -D flow=flow -j 7 --record
    signoff run signoff/cabac_revision.toml -D variant=reduced -D flow=flow -j 7 --record

Both pass, and the revision's ``frozen`` check passes on ports, logic and pin order against
``base/3_scan.def``::

    PASS  frozen       3 of 3 items passed
    SIGNOFF PASS cabac-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cabac-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The five worst setup paths of each mode and the worst hold paths were read at sign-off and
grouped by class. In shift mode setup is bounded by ``rst_n`` against its ``set_max_delay``
(+0.99 ns and more), and shift hold equals functional hold. The classes of functional mode:

========  =====================================================  ===========  ===========
class     paths                                                  base (ns)    revision
========  =====================================================  ===========  ===========
setup 1   ``u_core_regs.table_half`` to the table's byte mask    +0.054       not in the
          (``A_BM``): one register drives 64 pins along the                   five worst
          table's 784 um edge through 20 buffers, with slews up
          to 0.9 ns, from channel 2
setup 2   ``u_core.u_rotation.sequencer_thread`` to line         not in the   +0.152
          buffers 0 and 3 and to ``candidate_ctx``: the          five worst
          rotation's thread select against SRAMs at two ends
          of the die
hold 1    ``u_stream_in.in_data`` to bitstream buffer 0's        not in the   +0.042
          write data (``A_DIN``), fast corner                    worst five
hold 2    other short paths at the fast corner: line buffer      +0.089       +0.080
          read data to ``next_word0`` (base), ``read_word1`` to
          line buffer 1's inputs (revision)
hclk      AHB inputs to ``ahb_hrdata`` (setup) and to            +2.96 setup  +2.75 setup
          ``hold_wdata`` (hold)                                  +0.104 hold  +0.113 hold
========  =====================================================  ===========  ===========

Hold 1 has its cause in the flow: the repair after the tree keeps 0.1 ns of hold at every
endpoint for the SRAM inputs, but the repair after routing kept only 0.02 ns, and the
bitstream buffers' write data lost the rest to the routed wires. The revision's repair after
routing now keeps the same 0.1 ns (``ROUTE_HOLD_MARGIN``); the base keeps 0.02 ns (section
above).

Setup 1 appeared with the channel blockages: before them the table's write registers sat in the
east strip beside the table, and the base closed at +0.282 ns on another path (run of commit
061f800 below). Two changes aimed at it were tried on the base and are not used. A strip kept free
only above the table gave +0.271 ns in the flow's report, against +0.326 ns with the whole strip
free, and overflowed global routing by 10,372 tracks. A slew limit of 0.5 ns on data nets after
the tree made repair buffer so much that global routing stopped (GRT-0232). The path keeps its
margin of +0.054 ns and stays listed as open.

The flow's final report and sign-off agree on the revision's worst path within 5 ps (+0.157 and
+0.152 ns) and disagree on the base's by 0.27 ns (+0.326 and +0.054 ns). The base's path runs
through slews of 0.7 to 0.9 ns, where the router's timer and sign-off's timer differ most; the
timing-model check found the two timers 5 to 8 ps apart on ordinary paths. That cause was not
measured further.

==================================  =============  =============
figure                              base           revision
==================================  =============  =============
setup slack, func, slow (ns)        +0.054         +0.152
setup slack, shift, slow (ns)       +1.000         +0.986
hold slack, fast (ns)               +0.089         +0.042
clock skew at registers (ns)        0.411          0.301
port register skew (ns)             0.138          0.121
static IR drop                      0.112%         0.115%
power on the workload (mW)          33.2           32.7
placed cells                        45,213         44,335
standard-cell area (um2)            764,058        748,754
signal wire length (um)             3,634,840      3,450,094
router and DRC violations           0              0
==================================  =============  =============

Sign-off of the second review's RTL
-----------------------------------

Both outlines were built from commit 061f800 in build folder flow3 (synthesis once, then floorplan
to GDS for each outline with 6 threads, 13 minutes for the base outline and 8 for the reduced one)
and given to the sign-off command whole with the bench of commit 942339e and ``--record``, 35 and
37 minutes with 7 threads each::

    signoff run signoff/cabac.toml -D variant=base -D flow=flow3 -j 7 --record
    signoff run signoff/cabac.toml -D variant=reduced -D flow=flow3 -j 7 --record

Both pass::

    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  lvs          13 of 13 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1834 s
    SIGNOFF PASS cabac-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cabac-reduced: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =============  =============
figure                              base           reduced
==================================  =============  =============
setup slack, func, slow (ns)        +0.282         +0.026
setup slack, shift, slow (ns)       +1.348         +1.069
hold slack, fast (ns)               +0.072         +0.073
clock skew at registers (ns)        0.326          0.567
port register skew (ns)             0.106          0.205
clock slew, typical (ps)            139.0          67.7
static IR drop                      0.103%         0.112%
power on the workload (mW)          33.7           33.0
placed cells                        44,213         44,769
standard-cell area (um2)            751,218        759,522
signal wire length (um)             3,976,399      3,700,416
router and DRC violations           0              0
mutants caught, all and control     28/30, 17/20   28/30, 17/20
coverage, lines and branches        99.6%, 98.8%   99.6%, 98.8%
==================================  =============  =============

The earlier whole runs of the same layouts at commit 57eb9d5 (28 checks passed in each outline)
failed only ``gatesim``: six runs read ``IRQ_STATUS`` at time 0
from the random power-up value of ``ahb_irq``, which the slave now answers at the first edge after
``hresetn``. The bench was fixed in cf3efb0. A partial run before them failed ``crossings`` and
``sdc`` on the changed ``hresetn`` and was answered in the sign-off configuration
(``second_review.rst``).

The reduced outline's setup slack of +0.026 ns is small. The flow's own final report on the same
layout read +0.153 ns on its nominal extraction. The kit's extra DRC rules were left out above
10,000 cells, as sign-off allows, and IR drop was computed with every TopMetal1 pin as a supply.

Release candidate of the first freeze
-------------------------------------

Both outlines were built from commit e1669cb in one build folder (synthesis once, then floorplan
to GDS for each outline with 4 threads, about 8 minutes each) and given to the sign-off command
whole, with ``--record`` (37 minutes for the base outline with 7 threads)::

    signoff run signoff/cabac.toml -D flow=flow2 --record
    signoff run signoff/cabac.toml -D flow=flow2 -D variant=reduced --record

Both end open, with the mutant bar the only open check::

    PASS  slack        39 of 39 items passed, 356 s
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  lvs          13 of 13 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 1818 s
    SIGNOFF OPEN cabac-base (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record
    SIGNOFF OPEN cabac-reduced (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record

==================================  =============  =============
figure                              base           reduced
==================================  =============  =============
setup slack, func, slow (ns)        +0.111         +0.493
setup slack, shift, slow (ns)       +1.730         +0.547
hold slack, fast (ns)               +0.071         +0.068
clock skew at registers (ns)        0.398          0.509
port register skew (ns)             0.131          0.107
clock slew, typical (ps)            81.6           122.0
static IR drop                      0.098%         0.132%
power on the workload (mW)          34.6           33.4
placed cells                        45,632         45,001
standard-cell area (um2)            771,245        758,156
signal wire length (um)             3,908,542      3,616,130
router and DRC violations           0              0
==================================  =============  =============

The earlier run of the same flow with a 0.3 ns repair margin missed setup in the reduced outline
by 0.101 ns on two write-data paths into line buffer 1, and the base outline had one buffer at
323.9 fF against the 300 fF limit. Both misses came from the gap between the flow's nominal
extraction and sign-off's maximum-RC corner, and the 0.7 ns margin with a 260 fF limit in the
flow's constraints removed them.

Not run here: the kit's extra DRC rules (left out above 10,000 cells, as sign-off allows),
density rules, and IR drop from the chip's real supply points (sign-off fed each net over all
its TopMetal1 pins). The mutant bar is analysed in ``mutants.rst``.

Release run of release 1.2
--------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit ef94048 beside the project, so
that ``lock`` compared the locked limits, took 150 minutes on 8 cores. It rebuilt the base, the
revision, the ECO of release 1.1 and the spares stage of release 1.2, and the databases of the
first three came out byte for byte as recorded in ``runs/databases.sha256``. The sign-off command
passed all four configurations with the release bars and the run record (30, 31, 32 and 31
checks), with the bench, coverage and mutants of the bench that now carries the phases added for
the review draws and the undefined COMMAND writes. The figures of base, revision and ECO are those
of release 1.1's release run. The own checks passed, the timing-model check of all four outlines at
both corners included (run record "Spare cells and decap cells of release 1.2", Release run).
