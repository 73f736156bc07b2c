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
(``make decap-trial``, ``flow/decap_trial.tcl``) takes release 1.1's routed database, removes the
fill and fills every gap again with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` for the rest, as the flow's fill step would after
detailed routing with decap cells among its masters. It placed 27,877 ``decap_8`` and 5,120
``decap_4``. The kit's Metal1 rules (its DRC script with ``--table=metal1``) on the trial's GDS
found nothing:

::

    decap_trial/deep/...metal1.lyrdb: M1.a 0
    decap_trial/deep/...metal1.lyrdb: M1.b 0
    decap_trial/deep/...metal1.lyrdb: M1.e 0
    decap_trial/deep/...metal1.lyrdb: M1.f 0
    decap_trial/deep/...metal1.lyrdb: M1.g 0
    decap_trial/deep/...metal1.lyrdb: M1.i 0
    drc_cells: 0 Metal1 violations

So there is no violation to list and no pair of cells that causes one. Signals route on Metal2
and above here, so Metal1 outside the cells holds only the via landings on pins. A decap cell's
Metal1 fingers stand 0.13 um inside its edge, and no other cell of the kit has Metal1 closer than
0.105 um to its side edges (``and2``, from the kit's LEF, rails aside), so abutting cells keep at
least 0.235 um apart. The M1.b failure was not
reproduced on this layout; where the note came from is not known. The stage therefore places decap
cells in every gap of four sites or more, before the tie nets are routed, as the tool notes
recommend, and the sign-off command's DRC on the final GDS is the check.
