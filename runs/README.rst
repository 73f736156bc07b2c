Runs
====

One row per run that reached a stage worth recording. Slack is the worst at the slow corner for
setup and at the fast corner for hold, in ns; "flow" figures come from the flow's own reports,
"sign-off" figures from the sign-off command on the same layout. Overflow is global-route
overflow in tracks at the flow's layer adjustments. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - outline
     - stage reached
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - first placement
     - 123b733
     - base
     - placement
     - +0.58 (flow, ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 709,768
   * - first placement
     - 123b733
     - reduced
     - placement
     - +0.50 (flow, ideal clocks)
     - 0
     - not timed
     - 20,533 at flat 0.3 (trial)
     - not routed
     - 713,968
   * - east column trials e1 to e4
     - da98fe4
     - reduced
     - global route
     - not timed
     - not timed
     - not timed
     - 12,174 to 14,416 at flat 0.3
     - not routed
     - about 710,000
   * - route trial 1
     - da98fe4 (older RTL)
     - base
     - GDS, whole sign-off
     - -0.0008 (sign-off)
     - -0.0008
     - +0.057
     - 15,026
     - 0
     - 743,070
   * - route trial 2
     - da98fe4 (older RTL)
     - base
     - GDS
     - -0.299 (sign-off)
     - -0.299
     - +0.077
     - about 15,000
     - 0
     - not recorded
   * - repair at 0.3 ns margin
     - 9baa532 with the east column moved
     - reduced
     - GDS, sign-off to slack
     - -0.101 (sign-off, 2 endpoints)
     - -0.199
     - +0.044 (flow)
     - 17,572
     - 0
     - not recorded
   * - repair at 0.3 ns margin
     - 9baa532 with the east column moved
     - base
     - GDS, sign-off to slack
     - met; one pin at 323.9 fF (limit 300)
     - 0
     - +0.065 (flow)
     - 15,548
     - 0
     - not recorded
   * - release candidate
     - e1669cb
     - base
     - GDS, whole sign-off
     - +0.111 (sign-off)
     - 0
     - +0.071
     - 9,746
     - 0
     - 771,245
   * - release candidate
     - e1669cb
     - reduced
     - GDS, whole sign-off
     - +0.493 (sign-off)
     - 0
     - +0.068
     - 15,745
     - 0
     - 758,156
   * - second review, own chains
     - 061f800 (flow3)
     - base
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.282 (sign-off)
     - 0
     - +0.072
     - 16,467
     - 0
     - 751,218
   * - second review, own chains
     - 061f800 (flow3)
     - reduced
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.026 (sign-off)
     - 0
     - +0.073
     - 16,542
     - 0
     - 759,522
   * - revision from the base scan netlist (trial)
     - cf3efb0 with the trial patches (flow4)
     - reduced
     - global route, stopped at the overflow gate
     - not timed
     - not timed
     - not timed
     - 26,240
     - not routed
     - 713,691 at placement
   * - revision attempts A to F3
     - 710f5e7 and on
     - reduced
     - global route
     - not timed
     - not timed
     - not timed
     - 17,857 to 33,789
     - not routed
     - about 730,000 at global placement
   * - channels free, base
     - e4ea764 (flow)
     - base
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.054 (sign-off)
     - 0
     - +0.089
     - 7,600
     - 0
     - 764,058
   * - revision from the frozen netlist
     - e4ea764 (flow)
     - reduced
     - GDS, whole sign-off with ``frozen``, SIGNOFF PASS
     - +0.152 (sign-off)
     - 0
     - +0.042
     - 8,034
     - 0
     - 748,754
   * - hold margin 0.1 ns after routing in both
     - 242d5a0 (clean clone)
     - base
     - GDS, sign-off stopped after slack (FAIL)
     - -0.128 (sign-off)
     - -0.509
     - not read
     - 7,600
     - 0
     - not read
   * - release run
     - 1933813 (clean clone, ``make signoff``)
     - base
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.054 (sign-off)
     - 0
     - +0.089
     - 7,600
     - 0
     - 764,058
   * - release run
     - 1933813 (clean clone, ``make signoff``)
     - reduced
     - GDS, whole sign-off with ``frozen``, SIGNOFF PASS
     - +0.149 (sign-off)
     - 0
     - +0.108
     - 8,034
     - 0
     - 758,809
   * - ECO, first version (compare in the register block)
     - trial before 8a6a4d0, not committed
     - eco
     - ECO stage timing
     - -2.494 (stage, slow)
     - not read
     - not read
     - incremental
     - not read
     - not read
   * - ECO, first sign-off run
     - development layout before 1f93721
     - eco
     - GDS, whole sign-off: failed electrical (clock leaf fanout 9), frozen (an ``except`` that
       matched nothing) and record
     - +0.149 (sign-off)
     - 0
     - +0.108
     - incremental, 136 nets rerouted
     - 0
     - not read
   * - full run with ``--record``
     - 172a87c (clean clone, ``make signoff``)
     - base, reduced, eco
     - GDS, whole sign-off of all three, SIGNOFF PASS each; base and revision byte for byte as in
       release 1.0
     - +0.054, +0.149, +0.149 (sign-off)
     - 0
     - +0.089, +0.108, +0.108
     - 7,600, 8,034, incremental (135 nets rerouted)
     - 0
     - 764,058, 758,809, 759,317
   * - release run of release 1.1
     - 8f59e85 (clean clone, ``make signoff SIGNOFF_ARGS=--release``)
     - base, reduced, eco
     - GDS, whole sign-off of all three with the release bars, SIGNOFF PASS each; databases byte
       for byte those of 172a87c
     - +0.054, +0.149, +0.149 (sign-off)
     - 0
     - +0.089, +0.108, +0.108
     - 7,600, 8,034, incremental (135 nets rerouted)
     - 0
     - 764,058, 758,809, 759,317
   * - release run of release 1.1, with the four-state reset simulation of every final netlist
     - a761c47 (clean clone, ``make signoff SIGNOFF_ARGS=--release``)
     - base, reduced, eco
     - GDS, whole sign-off of all three with the release bars, SIGNOFF PASS each; databases byte
       for byte those of 172a87c
     - +0.054, +0.149, +0.149 (sign-off)
     - 0
     - +0.089, +0.108, +0.108
     - 7,600, 8,034, incremental (135 nets rerouted)
     - 0
     - 764,058, 758,809, 759,317
   * - decap trial: decap cells in every gap of release 1.1's routed layout, the kit's Metal1
       rules
     - 2a7fc1f (``make decap-trial``)
     - eco
     - GDS with 32,997 decap cells, Metal1 rules only
     - (no timing)
     -
     -
     -
     - 0 Metal1 violations
     -
   * - spares stage of release 1.2 and its sign-off with ``--record``
     - b39e18a (stage), configuration of 5c36794
     - spares
     - GDS, whole sign-off: 29 checks pass, ``goals`` fails on 337 nets rerouted (bound 200)
     - +0.146 (sign-off), +0.144 (stage)
     - 0
     - +0.108
     - incremental (150 tie nets, 187 moved)
     - 0
     - 767,936
   * - release run of release 1.2
     - ef94048 (clean clone, ``make signoff SIGNOFF_ARGS=--release``)
     - base, reduced, eco, spares
     - GDS and views of all four, whole sign-off with the release bars, SIGNOFF PASS each;
       databases of releases 1.0 and 1.1 byte for byte as recorded; every own check passes
     - +0.054, +0.149, +0.149, +0.146 (sign-off)
     - 0
     - +0.089, +0.108, +0.108, +0.108
     - 7,600, 8,034, incremental, incremental
     - 0
     - 764,058, 758,809, 759,317, 767,936
   * - metal change of release 1.3, first run and its sign-off
     - 1317ee2 (stage), configuration of fc91d7c
     - metal
     - GDS, whole sign-off: layout checks pass; ``goals`` fails on 2 cells removed (two tie cells
       left unconnected), bench checks fail on the old ID expectation
     - +0.146 (sign-off), +0.144 (stage)
     - 0
     - +0.108
     - incremental (35 nets changed, 38 rerouted)
     - 0
     - 767,936
   * - metal change of release 1.3 and its sign-off with ``--record``
     - bcd906c (stage), bench of a361455
     - metal
     - GDS, whole sign-off: SIGNOFF PASS, 30 checks (before the planted faults were configured)
     - +0.146 (sign-off), +0.144 (stage)
     - 0
     - +0.108
     - incremental (37 nets changed, 38 rerouted)
     - 0
     - 767,936
   * - release run of release 1.3
     - 8eaf254 (clean clone, ``make signoff SIGNOFF_ARGS=--release``; spares and metal sign-off runs
       started by hand in the clone)
     - base, reduced, eco, spares, metal
     - GDS and views of all five, whole sign-off with the release bars, SIGNOFF PASS each (faults of
       the metal change included); databases of releases 1.0, 1.1 and 1.2 byte for byte as
       recorded; every own check passes
     - +0.054, +0.149, +0.149, +0.146, +0.146 (sign-off)
     - 0
     - +0.089, +0.108, +0.108, +0.108, +0.108
     - 7,600, 8,034, incremental, incremental, incremental
     - 0
     - 764,058, 758,809, 759,317, 767,936, 767,936
   * - grade 133 MHz, release 1.3 retimed at 7.5 ns
     - 8eaf254 (sign-off's database and extraction of the release run)
     - metal, at 7.5 ns
     - measurement (no change)
     - -0.687 (sign-off's timer)
     - -38.79 (190 ends)
     - +0.108
     - not routed again
     - not run
     - 767,936
   * - grade attempt 1, line buffers in the east column
     - 20b6c17
     - grade133
     - global route, stopped
     - +0.211 (flow, tree stage)
     - not read
     - not read
     - 29,122
     - not routed
     - not read
   * - grade attempts 2 and 3, revision's macro places
     - 20b6c17 and later, uncommitted settings (run record)
     - grade133
     - GDS (attempt 3), sign-off ``slack``
     - -0.487 (sign-off, attempt 3)
     - -7.68 (45 ends)
     - +0.020 (sign-off)
     - 12,076 to 13,350
     - 0
     - not read
   * - grade attempts 4 and 5, capture strips and band; line buffer 3 raised
     - uncommitted settings (run record)
     - grade133
     - placement stopped (4); GDS, final stage not converged (5)
     - -0.12 to -0.005 (final stage, attempt 5)
     - not read
     - not read
     - 15,296 (4), 13,552 (5)
     - 0 (5)
     - not read
   * - grade attempt 6, ``candidate_ctx`` clocked late
     - 65202bb (flow), rebuilt unchanged at 336edeb
     - grade133
     - GDS, whole sign-off
     - +0.193 (final stage), sign-off below
     - 0
     - +0.081 (final stage)
     - 13,659
     - 0
     - 735,645 at placement
   * - grade attempt 7, crossing levels bounded to 2 ns
     - 42af89a
     - grade133
     - GDS, final stage stopped after round 2
     - -0.10, then -1.46 (final stage)
     - not read
     - not read
     - 14,136
     - 0
     - not read
   * - grade sign-off, attempt 6's layout built again from scratch
     - 58391e1 (8 threads; a 6-thread build equal byte for byte)
     - grade133
     - GDS and views, whole sign-off with ``--record``: SIGNOFF OPEN (25 pass; bench, gatesim,
       coverage and mutants open through the run ``errors``); own checks pass
     - +0.193 (sign-off; the final report equal to 0.1 ps)
     - 0
     - +0.105
     - 13,659
     - 0
     - 804,186 (sign-off)
   * - release recipe, ``make signoff`` on a clean clone, 246 minutes
     - 482d037
     - all six
     - GDS, views and whole sign-off of six configurations: five SIGNOFF PASS, the grade SIGNOFF
       OPEN as at 58391e1; 21 database files byte for byte; own checks pass
     - the grade +0.193, the others as at release 1.3 (sign-off)
     - 0
     - +0.105 (grade)
     - as before
     - 0
     - as before
   * - release recipe, ``make signoff`` on a clean clone, 155 minutes
     - f41237e
     - all six
     - GDS, views and whole sign-off of six configurations: five SIGNOFF PASS, the grade SIGNOFF
       OPEN as at 58391e1; pictures and 21 database files byte for byte; own checks pass, those
       added since 482d037 included
     - the grade +0.193, the others as at release 1.3 (sign-off)
     - 0
     - +0.105 (grade)
     - as before
     - 0
     - as before
   * - SRAM spacing of 0.72 um, ``make signoff`` on a clean clone, stopped after three sign-off runs
     - a166e1f
     - all six
     - GDS and views; 21 database files equal to the local build's; sign-off of base, revision and
       grade fails drc (NW.b1, 660 markers each, in the 0.72 um gaps)
     - base +0.044, revision +0.147, grade +0.194 (sign-off)
     - 0
     - +0.090 (base)
     - as before
     - NW.b1 660
     - as before
   * - SRAM spacing of 1.89 um, local build, sign-off by hand with the recipe's command
     - 26d4bb8, grade 36cdb28
     - all six
     - GDS, views, sign-off: base, revision, ECO, spares and metal change SIGNOFF PASS (30, 31, 32,
       31, 32), the grade SIGNOFF OPEN (26 passed, the four items of ``tb/pending`` open); SRAM
       cut-out check with both decks (``runs/signoff.rst``, SRAM spacing)
     - base +0.036, revision and ECO +0.148, spares and metal +0.144, grade +0.191 (sign-off)
     - 0
     - +0.090 (base), +0.105 (grade)
     - 7,600, 8,034, 13,659 (as before)
     - 0
     - as before
   * - SRAM spacing of 1.89 um, ``make signoff`` on a clean clone, finished by hand from its SRAM
       cut-out check on
     - 1d6518a
     - all six
     - GDS, views, pictures and 21 database files byte for byte as the local build's; sign-off:
       five SIGNOFF PASS (29, 30, 31, 30, 31, ``lock`` not applicable in the clone), the grade
       SIGNOFF OPEN (25 passed); SRAM cut-out check PASS on all six and every own check of the
       recipe passes, the cut-out check and the lines after it run by hand
     - as the local build of 26d4bb8 (sign-off)
     - 0
     - +0.090 (base), +0.105 (grade)
     - 7,600, 8,034, 13,659 (as before)
     - 0
     - as before

Records
-------

* ``sizing.rst``: the thread count from the first synthesis.
* ``congestion.rst``: global-route congestion of the reduced outline and the east column.
* ``routing.rst``: congestion by layer and place and the channel blockages, the route gate, and
  the first routes of the base outline.
* ``mutants.rst``: the mutant draw, the netlist mismatch behind the first failed run, and the
  survivors.
* ``signoff.rst``: the whole sign-off runs of both outlines, and the release recipe with the grade.
* ``second_review.rst``: the cases of the second review, each run on the design before and after
  its fix.
* ``outline_revision.rst``: the reduced outline built from the base outline's scan-inserted
  netlist, every placement attempt judged at global routing.
* ``timing_model.rst``: the hand-off timing models read back against flat timing.
* ``metal.rst``: the metal-only change of release 1.3 on release 1.2's routed database, its plan,
  review, stage, sign-off, clock sinks, correlation, own checks and the crossing injection bench.
* ``eco.rst``: the late change of release 1.1 on the revision's routed database, its stage, its
  sign-off against the revision, the rebuild of release 1.0 and the bench in states 1 to 5, whose
  planted faults are in ``eco_state_faults.patch``.
* ``spares.rst``: the spare cells and decap cells of release 1.2, the M1.b trial, the stage and its
  sign-off.
* ``grade133.rst``: the 133 MHz speed grade: release 1.3 timed at 7.5 ns, the plan, seven attempts,
  the final stage's figures and sign-off.
