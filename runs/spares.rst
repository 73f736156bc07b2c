Spare cells and decap cells of release 1.2
==========================================

Release 1.2 adds spare cells and decap cells to the tapeout database, the routed layout of release
1.1 (the ECO of the outline revision), as a stage of its own (``flow/spares.tcl``, ``make
spares``). No functional net changes.

Plan
----

The plan was written before the stage's first run, from ``make spares-plan`` on release 1.1's
database (commit of this record), which prints the groups without placing them:

::

    spares: 1053 control registers
    spares: 59 groups (24 over control registers, 35 on the grid), 13 cells each (10 spares,
            1 tie-high and 2 tie-low for 8 and 15 inputs), 767 cells

A group holds ten spares (two ``nand2_1``, two ``nor2_1``, ``a21oi_1``, ``xor2_1``, ``mux2_1``,
``inv_2``, ``buf_2`` and the scan register with reset ``sdfrbpq_1``) and three tie cells, one
tie-high for the eight inputs held high and two tie-low for the fifteen held low, at most eight
inputs a tie cell (the library's fanout limit). The stage is to add exactly 767 spare and tie
cells, named ``spare_*``.

Decap cells go into every gap of four sites or more that is left after the spares are placed. A
trial that put them into every such gap of release 1.1's layout placed 32,997 (below), so the stage
is to add at most 32,997 decap cells, named ``decap_*``, fewer by the sites that the spares take.

The nets rerouted are the tie nets, 177 (three a group), and whatever neighbours the detailed router
moves to make room for them.
