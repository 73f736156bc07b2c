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
