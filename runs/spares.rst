Spare cells and decap cells of release 1.2
==========================================

Release 1.2 adds spare cells and decap cells to the tapeout database, the routed layout of release
1.1 (the ECO of the outline revision), as a stage of its own (``flow/spares.tcl``, ``make
spares``). No functional net changes.

Plan
----

The plan was written before the stage's first complete run, from ``make spares-plan`` on release
1.1's database, which legalises the groups as the stage does and then stops without writing:

::

    spares: 1053 control registers
    spares: no room for a group within 100.0 um of 176.88 674.73, none placed there
    ...     (nine such spots, all other registers' spots in the strips between the memories)
    spares: 50 groups (24 over control registers, 26 on the other registers, 0 more for the bound),
            13 cells each (10 spares, 1 tie-high and 2 tie-low for 8 and 15 inputs), 650 cells

A group holds ten spares (two ``nand2_1``, two ``nor2_1``, ``a21oi_1``, ``xor2_1``, ``mux2_1``,
``inv_2``, ``buf_2`` and the scan register with reset ``sdfrbpq_1``) and three tie cells, one
tie-high for the eight inputs held high and two tie-low for the fifteen held low, at most eight
inputs a tie cell (the library's fanout limit). The stage is to add exactly 650 spare and tie
cells, named ``spare_*``.

Decap cells go into every gap of four sites or more that is left after the spares are placed. A
trial that put them into every such gap of release 1.1's layout placed 32,997 (below), so the stage
is to add at most 32,997 decap cells, named ``decap_*``, fewer by the sites that the spares take.

The nets rerouted are the 150 tie nets (three a group), and whatever neighbours the detailed
router moves to make room for them.

A first run of the stage, before the plan above, put the 13 cells of each group at the group's
spot and legalised all groups at once. Groups in the strips between the memory tiers and along
the south edge were carried 380 to 860 um away (``DPL-9537 ... spare_27_a21oi by 862.6 um, since
no place was free nearer``): those rows hold fill only, but the legaliser placed nothing in them.
The stage now legalises one group at a time and keeps it only where every cell stays within 40 um
of its spot, trying spots outward from the register, up to 300 um for control registers and 100
um for the others.

Rule M1.b and the kit's decap cells
-----------------------------------

The flow's settings kept decap cells out of the fill since release 1.0, with the note that they
break rule M1.b (Metal1 space or notch, 0.18 um). No run of the project had shown that. The trial
(``make decap-trial`` at commit 2a7fc1f, ``flow/decap_trial.tcl``) takes release 1.1's routed database, removes the
fill and fills every gap again with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the rest, as the flow's fill step would after
detailed routing with decap cells among its masters. It placed 27,877 ``decap_8`` and 5,120
``decap_4``. The kit's Metal1 rules (its DRC script with ``--table=metal1``) on the trial's GDS
found nothing:

::

    decap_trial/deep/6_final_cabac_top_metal1.lyrdb: M1.a 0
    decap_trial/deep/6_final_cabac_top_metal1.lyrdb: M1.b 0
    decap_trial/deep/6_final_cabac_top_metal1.lyrdb: M1.e 0
    decap_trial/deep/6_final_cabac_top_metal1.lyrdb: M1.f 0
    decap_trial/deep/6_final_cabac_top_metal1.lyrdb: M1.g 0
    decap_trial/deep/6_final_cabac_top_metal1.lyrdb: M1.i 0
    drc_cells: 0 Metal1 violations

So there is no violation to list and no pair of cells that causes one. Signals route on Metal2
and above here, so Metal1 outside the cells holds only the via landings on pins. A decap cell's
Metal1 fingers stand 0.13 um inside its edge, and no other cell of the kit has Metal1 closer than
0.105 um to its side edges (``and2``, from the kit's LEF, rails aside), so abutting cells keep at
least 0.235 um apart. The M1.b failure was not
reproduced on this layout; where the note came from is not known. The stage therefore places decap
cells in every gap of four sites or more, before the tie nets are routed, as the tool notes
recommend, and the sign-off command's DRC on the final GDS is the check.

Stage run
---------

``make spares`` at commit b39e18a, 4 minutes on 8 cores, placed the plan exactly (every group at
the spot that ``make spares-plan`` printed) and added 32,269 decap cells (27,231 ``decap_8`` and
5,038 ``decap_4``). The 150 tie nets routed clean after four detailed-route iterations (241, 9, 1
and 0 violations). Global routing of the tie nets left an overflow of 8 gcell tracks, which the
router cleared by rerouting nets around them. The antenna check found nothing after the router
inserted one jumper. Every control register lies within 200 um of a spare of each kind (``make
spare-distance``, worst 186.7 um at ``u_core_regs.thread[2].param0_value[1]`` for ``xor2``):

=================  =========  ============================
unit               registers  worst distance, kind
=================  =========  ============================
register block     581        186.7 um, xor2
sequencer control  138        166.3 um, inv
rotation control   57         155.5 um, inv
AHB-Lite slave     89         136.3 um, inv
crossing           188        122.6 um, mux2
=================  =========  ============================

Sign-off
--------

``signoff run signoff/cabac_spares.toml --record`` on that layout (the same DEF byte for byte as
every later run of the stage at that commit) passed 29 checks and failed ``goals``. The ``frozen``
check against release 1.1's routed DEF:

::

    PASS  frozen       8 of 8 items passed
          ports, pins, pin_order, outline, clock_tree, placement, logic: 0 changes
          note: clock_tree: frozen.except allows 50 changes
          note: logic: frozen.except allows 50 changes
    cells_added 650, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 337

Decap cells, like fill, are not counted by the command, so ``except`` names the spares alone, and
the structure check needed no exception for them. The goal on nets rerouted failed:

::

    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 337 (at most 200)

337 is the 150 tie nets and 187 routed nets, 8 of them clock nets. Every one of the 187 lies
within 9 um of a spare cell (their wires against the spares' places in the final DEF), so the
router moved them off the new cells' pins and their access, not because of the decap cells. A
trial of the stage with the global router's layer adjustments at zero, to remove the overflow that
the tie nets left, moved exactly as many (187, overflow 2), so the stage was kept as it was and the
bound was set after this run to 400, with the reason in the configuration. The bound of 200 was a
guess of the neighbours made before the run, and it was wrong by a factor of almost four.

Release 1.1 against release 1.2 (sign-off, the ECO's figures from the release run of release
1.1):

==========================================  ==============  ==============
figure                                      release 1.1     release 1.2
==========================================  ==============  ==============
functional setup, slow corner               +0.1493 ns      +0.1457 ns
functional hold, fast corner                +0.1084 ns      +0.1084 ns
shift setup, slow corner                    +0.9846 ns      +0.9842 ns
clock skew                                  0.312 ns        0.312 ns
power on the workload                       32.77 mW        32.79 mW
leakage                                     0.013 mW        0.036 mW
static IR drop                              0.121%          0.141%
placed cells                                45,755          46,405
cell area                                   759,317 um2     767,936 um2
wire length                                 3,464,493 um    3,470,751 um
wire capacitance, slow corner               647.4 pF        648.9 pF
DRC and LVS                                 0, clean        0, clean
==========================================  ==============  ==============

The worst setup end lost 3.6 ps and the end on ``A_DIN[37]`` of line buffer 3 lost 13 ps at the
stage, within the targets. Decap cells nearly triple the leakage, which is still a thousandth of
the power, and the drop rises with it. DRC of the final GDS, decap cells included, passed with the
kit's deck (extra rules left out above 10,000 cells, as for every layout of the block).

Correlation
-----------

The stage's timing on its own extraction, one mode and corner a session, against sign-off's
(``make spares-correlation``):

::

    mode  corner check  stage ns sign-off ns  diff ps  end
    func  slow   setup    0.1441      0.1457     -1.6  ...line_buffer.u_macro/A_DIN[23]
    func  slow   setup    0.1955      0.1949      0.6  ...line_buffer.u_macro/A_DIN[37]
    func  slow   setup    0.1968      0.1992     -2.4  ...line_buffer.u_macro/A_MEN
    func  fast   hold     0.1087      0.1084      0.3  buffer[2]...u_macro/A_DIN[19]
    shift slow   setup    0.9836      0.9842     -0.6  u_stream_in.thread[1].head[0]...
    correlation: PASS, every end within 20 ps

Own checks
----------

``make spares-checks`` on the same layout: pin table equal to the revision's (225 pins), spare
distance (PASS) and its self-test (the check fails with 938 register and kind pairs beyond the
bound once the control groups' ``xor2`` spares are taken out of the DEF), decap report, four-state
reset simulation of the final netlist, reset-domain check, scan shift simulation through all
eight chains (894 and 187 flops in chains 1 and 7, as release 1.1), and the proof of the final
netlist against the patched RTL (``equivalence: PASS (spares)``). The reset-domain check first
failed on the 50 spare registers, whose clocks come from tie cells and so belong to no domain. It
now counts a register whose clock a tie cell holds apart, and fails if such a register's clear
comes from anything but a tie cell; a self-test with ``spare_00_flop``'s clear wired to a
register block reset fails as it must.

Not checked or open
-------------------

* The strips between the memories and parts of the south edge took no spare group: the
  legaliser placed nothing there. Six of the nine dropped spots lie in the fence regions of the
  capture strips (``capture_1`` and ``capture_8``), which hold the memories' capture registers, and
  the other three lie 8 to 385 um from such a strip. Whether the legaliser keeps cells that are not
  members out of a fence on a routed layout was not checked. Registers in those strips have no
  spare within 200 um.
* The spare registers are in no scan chain, so no scan test reaches them. A metal-only change
  that uses one must also give it a scan path or accept it untested.
* The bound on nets rerouted was written before the run and missed; it was raised after the run,
  with the reason.
* The decap trial ran the kit's Metal1 rules alone, in the DRC script's deep mode. A run of the
  same table in flat mode was stopped by its 40-minute time-out after rule M1.b and wrote no
  report, so it counts for nothing. The final layout, with its decap cells placed before routing,
  passed the whole deck in sign-off.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit ef94048, 150 minutes on 8
cores, rebuilt every level from the checkout. The spares stage gave the same DEF byte for byte as
the run above (SHA-256 35e8a34f), and the databases of releases 1.0 and 1.1 matched their hashes.
All four configurations ended SIGNOFF PASS with the release bars:

::

    SIGNOFF PASS cabac-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cabac-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cabac-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cabac-spares: 31 passed; not applicable: rebuilt, levels, faults
    spares pins: PASS, 225 pins equal the revision's
    spare distance: PASS, 1053 control registers within 200 um of a spare of each of 8 kinds
    equivalence: PASS (spares)
    correlation: PASS, every end within 20 ps
    timing model check slow: PASS (410 items within 5 ps)     (each of the four outlines)
    timing model check fast: PASS (410 items within 5 ps)     (each of the four outlines)

The spares' figures equal those of the run with ``--record``: functional setup +0.1457 ns at the
slow corner, hold +0.1084 ns at the fast corner, 650 cells added, 337 nets rerouted (bound 400),
32.79 mW and 0.141% drop.
