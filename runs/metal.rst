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

======================  ==================  ==========================================================================
spare cell              kind                function in the change
======================  ==================  ==========================================================================
``spare_18_inv``        ``inv_2``           ``~armed_seen``, the fabric half's next ``unarmed``
``spare_18_flop``       ``sdfrbpq_1``       ``u_crossing.unarmed`` (hclk, fabric half's reset)
``spare_18_buf``        ``buf_2``           clock leaf of ``unarmed``, on the net that feeds the leaf buffer of the
                                            armed synchronizer; every hclk leaf near the crossing has eight sinks
``spare_15_flop``       ``sdfrbpq_1``       ``u_unarmed_sync.stage1`` (clk, core reset)
``spare_00_flop``       ``sdfrbpq_1``       ``u_unarmed_sync.stage2`` (clk, core reset)
``spare_18_mux2``       ``mux2_1``          ``unarmed_seen ? request_seen : 1`` into pin A2 of the ``a21oi`` before
                                            ``u_crossing.armed``
``spare_07_nor2_0``     ``nor2_1``          address bits 0, 1, 3 to 7 and bit 2 all low
``spare_07_nand2_0``    ``nand2_1``         not address 0, with bits 8 to 15 low
``spare_07_nor2_1``     ``nor2_1``          ``id_load``: an accepted transfer to address 0
``spare_07_xor2``       ``xor2_1``          ``ahb_hrdata[0]`` next value inverted on ``id_load`` (the old ID's bit 0
                                            is 1 in every such cycle)
``spare_07_mux2``       ``mux2_1``          ``ahb_hrdata[1]`` next value forced to 1 on ``id_load``
======================  ==================  ==========================================================================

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

The first run's sign-off counted two cells removed: the tie cells ``spare_07_tielow_0`` and
``spare_18_tielow_1``, whose nets had lost every load and which the stage had left without a
connection. The stage now moves one input of a free spare of the same group (``spare_07_inv/A``,
``spare_18_nor2_0/A``) from the group's other tie-low net onto such a net, so the plan changes 37
nets (2,661 um of half-perimeter), and 353 routed nets have a pin within 9 um of the 18 cells that
gain or lose a connection. The bound on nets rerouted stays at 378, as written before the first
run.

Review
------

The new protocol and the plan were reviewed before the layout was signed off, from the
requirements, the Interface document's section on resets, the specification's section on clocks
and resets and the plan above alone (design review, Metal change of release 1.3). The review
found no case in which an access is performed after a core reset and answered ERROR, and three
faults in the documents and the plan's rule for clock leaves (M-1 to M-3). The documents now state
that the answer registers survive a core reset and that the first OKAY after a short pulse can be
at ``hclk`` edge 9. The stage now takes a clock leaf only where it comes straight from a clock port
through buffers. With ``u_core_regs.thread[0].param0_value[18]`` (behind the firmware parameters'
clock gate) put in as the reference register, it stops:

::

    Error: metal.tcl, 235 metal: the clock of u_core_regs.thread\[0\].param0_value\[18\]$_DFFE_PP0P_
    comes from u_core_regs.thread\[0\].u_param_gate.u_cell, not from a clock port

Stage run
---------

``make metal`` at commit bcd906c took 2 minutes on 8 cores. The detailed router left 2 violations
after its first iteration and none after the second, and the antenna check found nothing. The scan chains
as the stage traced them:

::

    scan chain 4: 895 flops     (893 before: the two synchronizer stages)
    scan chain 7: 188 flops     (187 before: unarmed)

Timing at the stage, on parasitics extracted as sign-off extracts them, one mode and corner a
session, met both targets without repair (nothing may be resized in a metal-only change). The
worst ends are those of release 1.2, to the picosecond:

::

    eco timing: func  slow setup    0.1441  u_sequencer.thread[0].u_neighbours.u_line_buffer.u_macro/A_DIN[23]
    eco timing: func  fast hold     0.1087  buffer[2].u_buffer.u_sram.u_macro/A_DIN[19]
    eco timing: shift slow setup    0.9836  u_stream_in.thread[1].head[0]$_DFF_PP0_/RESET_B
    eco timing: shift fast hold     0.1087  buffer[2].u_buffer.u_sram.u_macro/A_DIN[19]

New clock sinks against release 1.2, at the slow corner (``make metal-clock-sinks``):

==========================================  ==================  ==================
clock pin                                   release 1.2         release 1.3
==========================================  ==================  ==================
``spare_18_flop`` (``unarmed``, hclk)        no clock            0.83 ns, 37.7 ps
registers on the armed synchronizer's leaf  0.84 ns, 47.3 ps    0.84 ns, 47.6 ps
``spare_15_flop``, ``spare_00_flop`` (clk)   no clock            2.18 ns, 83.2 ps
registers on the link synchronizer's leaf   2.17 ns, 72.5 ps    2.18 ns, 83.2 ps
==========================================  ==================  ==================

Each entry is the late arrival of the rising edge and its slew. The link synchronizer's leaf went
from six to eight sinks, which raised its slew by 10.7 ps and its arrival by about 10 ps, against
the slew limit of 150 ps; ``unarmed`` is clocked 10 ps before its neighbours.

Sign-off
--------

``signoff run signoff/cabac_metal.toml --record`` on the stage's layout of commit bcd906c, with the
bench of commit a361455, passed every check (30, ``lock`` included) before the planted faults were
added to the configuration. Its ``frozen`` check against release 1.2's routed DEF:

::

    PASS  frozen       8 of 8 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
          note: clock_tree: frozen.except allows 4 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38
    PASS  goals        9 of 9 items passed

38 nets were rerouted against the bound of 378 written before the first run: the 37 nets whose
pins changed and one routed net beside them. The first run of the stage, whose plan removed two tie
nets, also rerouted 38 and failed only ``cells_removed`` (2).

Release 1.2 against release 1.3 (sign-off; release 1.2's figures from its release run):

==========================================  ==============  ==============
figure                                      release 1.2     release 1.3
==========================================  ==============  ==============
functional setup, slow corner               +0.1457 ns      +0.1457 ns
functional hold, fast corner                +0.1084 ns      +0.1084 ns
shift setup, slow corner                    +0.9842 ns      +0.9842 ns
clock skew at registers                     0.3119 ns       0.3121 ns
worst clock slew                            85.0 ps         85.0 ps
port register skew                          0.1204 ns       0.1206 ns
power on the workload                       32.79 mW        32.81 mW
leakage                                     0.036 mW        0.036 mW
static IR drop                              0.141%          0.141%
placed cells                                46,405          46,405
cell area                                   767,936 um2     767,936 um2
wire length                                 3,470,751 um    3,472,197 um
vias                                        368,432         368,508
wire capacitance, slow corner               648.9 pF        649.2 pF
nets rerouted                               337             38
DRC and LVS                                 0, clean        0, clean
==========================================  ==============  ==============

The change adds 1.4 mm of wire, 76 vias and 0.3 pF, and 0.02 mW on the workload. Setup slack at
the rewired data pins, on the flow's constraints at the slow corner (``make metal-end-slack``), is
+2.39 and +2.68 ns at ``ahb_hrdata[0]`` and ``[1]`` (hclk), +6.81 ns at ``u_crossing.armed`` and
+7.3 ns or more at the synchronizer stages; the hold slack of the new scan links at that corner is
+0.50 ns or more. The mutant draw of the twice-patched RTL differs from release 1.2's, since
the RTL differs. It fell on no new line, caught 26 of 30 mutants over all modules (exactly the bar;
28 for release 1.2's draw) and 17 of 20 in control. The planted faults stand in for the new lines.

Correlation
-----------

The stage's timing on its own extraction, one mode and corner a session, against sign-off's
(``make metal-correlation``, five worst ends of each mode; excerpt):

::

    mode  corner check  stage ns sign-off ns  diff ps  end
    func  slow   setup    0.1441      0.1457     -1.6  ...line_buffer.u_macro/A_DIN[23]
    func  slow   setup    0.1968      0.1992     -2.4  ...line_buffer.u_macro/A_MEN
    func  fast   hold     0.1087      0.1084      0.3  buffer[2]...u_macro/A_DIN[19]
    shift slow   setup    0.9836      0.9842     -0.6  u_stream_in.thread[1].head[0]...
    shift fast   hold     0.1087      0.1084      0.3  buffer[2]...u_macro/A_DIN[19]
    correlation: PASS, every end within 20 ps

The worst ends are release 1.2's; the rewired paths lie more than 2 ns from them.

Own checks
----------

``make metal-checks`` on the same layout:

::

    metal pins: PASS, 225 pins equal the revision's
    reset_x: PASS
    reset domain check: PASS
    chain 4: length 895, flow 895, 2691 bits compared: PASS     (and the seven others)
    chain 7: length 188, flow 188, 3398 bits compared: PASS
    equivalence: PASS (metal)
    selftest: release 1.2's database fails the proof against the twice-patched RTL, as it must
    crossing_inject: PASS (build/metal/source/rtl)
    selftest: the crossing of release 1.2 fails the injection bench, as it must

Spare distance after the change, counting only spares whose inputs are all still on tie nets
(``make metal-spare-distance``, figures rather than a bar): the 11 spares in use take two of the
crossing's three ``mux2`` spares and the one of ``spare_07``, so eight control registers of the
register block now lie beyond 200 um from a free ``mux2`` (201.1 to 210.4 um:
``u_core_regs.irq_enable[1]``, ``table_valid``, four bits of ``thread[1].param0_value``,
``thread[2].active0[5]``, ``thread[3].active0[9]``). Every other kind is still within 200 um of
every control register.

Crossing injection bench
------------------------

The block bench cannot show the ``~request_seen`` term of the new arming condition: ``request``
falls at the same ``hclk`` edge as ``unarmed`` rises, and in zero-delay simulation both
synchronizers show the change at the same ``clk`` edge. ``tests/crossing_inject_tb.sv`` (``make
crossing-inject``) runs the crossing alone, with the AHB slave's hand-over and the register
block's answer as the Interface document gives them, over 600 trials of a queued access with a
short core reset (0.3 to 12 ns), half of them up to one ``hclk`` period before the request rises.
In every other trial the first flop of the request synchronizer holds its old value for one more
cycle after the request falls, as a flop that samples in its aperture can. It fails when an access
answered ERROR was taken by the core half after the reset, or when an access is not answered in
2,000 ``hclk`` cycles:

===============================================  ==============================================================
crossing                                         result
===============================================  ==============================================================
twice-patched copy (release 1.3)                 PASS: 600 trials, 600 OKAY, 600 ERROR, 450 injections
release 1.2 (self-test)                          access 30 answered ERROR but taken by the core half 45.3 ns
                                                 after the core reset
``~request_seen`` term dropped                   access 141 not answered in 2000 hclk cycles
``unarmed`` stuck at 1                           access 30 answered ERROR but taken 45.3 ns after the reset
``unarmed_seen`` term dropped                    access 30 answered ERROR but taken 45.3 ns after the reset
===============================================  ==============================================================

The configuration's planted fault for the ``~request_seen`` term runs this bench; the other six
faults run the block bench.

Not checked or open
-------------------

* The ``~request_seen`` term of the new arming shows only in the crossing injection bench, which
  injects late resolution on the request synchronizer alone and models the AHB slave and the
  register block; the block bench cannot show it.
* The first core access answered OKAY after a short core pulse can come at ``hclk`` edge 9, when the
  ``unarmed`` and ``armed`` crossing paths together take more than 1.67 ns, which static timing
  bounds only by the constraints' crossing bound (design review M-2).
* Eight control registers now lie beyond 200 um from a free ``mux2`` spare (201 to 210 um).
* The new hclk leaf (``spare_18_buf``) drives one register; its buffer is a ``buf_2`` where the
  tree's leaves are ``buf_8``, and its arrival was compared at the slow corner only.
* The mutant draw of the twice-patched RTL stands exactly at the bar of 26, with one new survivor
  argued from the RTL only (run record "Mutants", Draw of release 1.3).
* The nets rerouted were counted by the sign-off command; which routed net beside the change the
  router moved was not looked up.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 8eaf254 on 8 cores rebuilt
every level from the checkout. The metal stage gave the same database, DEF and netlist byte for
byte as the stage run above (DEF SHA-256 4a2d5544), and the databases of releases 1.0, 1.1 and 1.2
matched their hashes. To fit the session, the sign-off runs of the spares and of the metal change
were started by hand in the clone, with the recipe's command and the release bars, about 40
minutes before make reached them, and make's own runs of them were stopped as they started; the
recipe's remaining lines were run by hand afterwards. All five configurations ended SIGNOFF PASS
with the release bars:

::

    SIGNOFF PASS cabac-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cabac-reduced: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cabac-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS cabac-spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cabac-metal: 32 passed; not applicable: rebuilt, levels
    PASS  faults       7 of 7 items passed        (cabac-metal)
    PASS  record       22 of 22 items passed      (cabac-metal)
