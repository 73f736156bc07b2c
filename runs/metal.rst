Metal-only change of release 1.3
================================

Release 1.3 changes release 1.2's routed tapeout layout in metal alone, through the spare cells that release 1.2
placed: the crossing's core half arms again after a reset only once the fabric half has seen it unarmed (design
review E-8), and ``ID`` reads 0x43414202. The RTL is the twice-patched copy (``eco/`` and then
``metal/rtl.patch``), and ``flow/metal.tcl`` makes the change on the database (``make metal``).

Plan
----

Written before the stage's first run, from ``make metal-plan`` on release 1.2's routed database (commit of this
section).

===================  ==================  ==========================================================================
spare cell           kind                function in the change
===================  ==================  ==========================================================================
``spare_18_inv``     ``inv_2``           ``~armed_seen``, the fabric half's next ``unarmed``
``spare_18_flop``    ``sdfrbpq_1``       ``u_crossing.unarmed`` (hclk, fabric half's reset)
``spare_18_buf``     ``buf_2``           clock leaf of ``unarmed``, on the net that feeds the leaf buffer of the
                                         armed synchronizer; every hclk leaf near the crossing has eight sinks
``spare_15_flop``    ``sdfrbpq_1``       ``u_unarmed_sync.stage1`` (clk, core reset)
``spare_00_flop``    ``sdfrbpq_1``       ``u_unarmed_sync.stage2`` (clk, core reset)
``spare_18_mux2``    ``mux2_1``          ``unarmed_seen ? request_seen : 1`` into pin A2 of the ``a21oi`` before
                                         ``u_crossing.armed``
``spare_07_nor2_0``  ``nor2_1``          address bits 0, 1, 3 to 7 and bit 2 all low
``spare_07_nand2_0`` ``nand2_1``         not address 0, with bits 8 to 15 low
``spare_07_nor2_1``  ``nor2_1``          ``id_load``: an accepted transfer to address 0
``spare_07_xor2``    ``xor2_1``          ``ahb_hrdata[0]`` next value inverted on ``id_load`` (the old ID's bit 0
                                         is 1 in every such cycle)
``spare_07_mux2``    ``mux2_1``          ``ahb_hrdata[1]`` next value forced to 1 on ``id_load``
===================  ==================  ==========================================================================

The three registers join scan chains by metal: ``unarmed`` after ``u_crossing.request`` in the hclk chain, and
the two synchronizer stages after ``u_crossing.u_linked_sync.stage2`` in a clk chain, the first stage's output
feeding both data and scan input of the second. Clock leaves, resets and scan enables are the nets of the nearest
registers of the same tree with fewer than eight loads, Liberty's fanout limit. The address nets were found by
``scripts/net_functions.py`` (bit-parallel simulation of the cones of ``ahb_hrdata``), and the proof against the
twice-patched RTL settles them.

The change alters the pins of 35 nets (two tie nets that lose every load are removed), with 2,644 um of
half-perimeter in all. The longest new connections are ``id_next0`` and ``id_next1`` (about 132 and 136 um, from
``spare_07`` to the read-data registers) and the address nets to ``spare_07`` (up to 218 um), all within the
200 um spacing of spare groups derived in the physical design document (Spare cells) except the buffered
``ahb_haddr[2]``, which runs along the east edge. Bound on nets rerouted, set before the first run: the 35 changed
nets and the 343 routed nets with a pin within 9 um of the 16 cells that gain or lose a connection, 378 in all.
Release 1.2's router moved 187 nets beside its new cells, every one within 9 um of a spare, against a bound that
allowed 50.
