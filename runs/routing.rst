Routing records
===============

Congestion by cause
-------------------

Global routing of the base outline and of the revision was read by layer and by place on
2026-12-20, first on the layouts without the channel blockages (the base of commit 710f5e7 and
the revision's attempt F1 of ``runs/outline_revision.rst``), then on the layouts of commit
e4ea764 with them. Overflow is counted at the flow's adjustments, which hold back 65% of Metal2,
half of Metal3 and 15% of Metal4 and Metal5 for the detailed router. The places come from
``scripts/congestion_summary.py`` on each congestion report, in 50 um squares.

=======================  ============  ============  ============  ============
overflow (tracks)        base, before  base, after   revision,     revision,
                                                     before        after
=======================  ============  ============  ============  ============
Metal2 (upright)         11,502        5,560         12,522        5,294
Metal3 (across)          1,621         692           1,550         1,014
Metal4 (upright)         2,865         1,168         3,622         1,465
Metal5 (across)          479           180           438           261
total                    16,467        7,600         18,132        8,034
of it in the gap         not kept      3,662         6,829         2,737
of it in the strip       not kept      984           3,714         1,598
global-route wire (um)   4,769,300     4,428,330     4,703,020     4,278,363
worst area, share of     142%          111%          148%          110%
what detailed routing
can fill
=======================  ============  ============  ============  ============

Nine tenths of the overflow was upright, and it lay in two places. The first is the 61 um gap
between the bitstream buffers and the context stores, over the whole height of the tiers. The
nets over capacity there are the SRAMs' read data and the issue path (``rd_data`` of the
bitstream buffers and context stores, ``ctx_q``, ``select_ctx``, ``write_addr``). The second is
the 48 um strip between the east column and the east edge, where the table's read and write data
(``u_table.u_sram.rdata``, ``table_wdata``) and the AHB crossing's data (``u_crossing.wdata``,
``hold_addr``) run between the AHB logic above the east column and the table. In both channels
the placer had put cells, whose pins took Metal2 from the upright wires. The across overflow at
the west mouths of the east channels, where the line buffers' data leave, was a tenth of the
total (268 tracks in the worst square of the base).

The fix keeps both channels free of cells from the placement after the scan chains on
(``flow/channels.tcl``), in both outlines, and halved the overflow and the worst area. The base's
first placement and scan-inserted netlist are unchanged by it. Two narrower variants were tried
and are not used. A density limit of 30% in both channels left 17,887 tracks in the revision.
A strip free of cells only above the table, so that the table's write logic could sit beside it,
left 10,372 tracks in the base and 10,855 in the revision.

What stays lies in the same two channels, now with no cell in them. There the detailed router
has the whole of Metal2 and Metal4, which the adjustments hold back by 65% and 15%, and the
global router's own estimate of what detailed routing can fill puts the worst area at 110% and
111%. Detailed routing finished with no violation in both outlines (1 min 49 s for the base and
1 min 21 s for the revision, 8 threads).

The gate (``GLOBAL_ROUTE_OVERFLOW_LIMIT`` in ``flow/config.mk``) now starts detailed routing only
where the global router warns of no area beyond what detailed routing can fill, and the overflow
stays under 10,000 tracks, a quarter above the 7,600 and 8,034 that routed clean. Before, it
stood at 18,000 and had been raised after results.

First routes of the base outline
--------------------------------

The clock tree, routing and final stages were first run on the base outline with the
east-column floorplan of ``runs/congestion.rst`` (commit da98fe4 floorplan, RTL before commit
86a454e), in a build folder of their own. Global routing with the flow's adjustments (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15) left overflow, which the route target's gate then refused::

    route: global route overflow 15026 tracks, 0 incremental routes with overflow

Detailed routing was started past the gate by hand twice, to see whether that figure predicts
the router's result. Both trials finished with no router violation.

==================================================  ====================  ====================
figure                                              trial 1               trial 2
==================================================  ====================  ====================
wire values in repair                               nominal               +-11% by corner
detailed route, 8 threads                           9 min 44 s            5 min 52 s
router violations at the end                        0                     0
antenna violations (diodes added)                   0 (4)                 0 (3)
signal wire length                                  4,055,226 um          4,033,989 um
flow's final setup slow / hold fast                 +0.544 / +0.057 ns    +0.400 / +0.065 ns
sign-off setup slow (one endpoint each)             -0.0008 ns            -0.299 ns
sign-off hold, fast corner                          +0.057 ns             +0.077 ns
==================================================  ====================  ====================

Trial 1's miss runs from ``u_stream_in.in_tid[2]`` to bitstream buffer 0's ``A_ADDR[1]`` through
nets of up to 490 fF with 1.2 ns slews; the flow read +0.850 ns on it with nominal extraction,
against sign-off's 12% larger capacitance at the slow corner. Trial 2's miss runs from the
rotation to line buffer 3's ``A_DIN[31]``. The write port of each two-port SRAM shares the early
clock that the tree gives its read port, which takes time from the write-address paths.

Two changes followed. The gate now starts detailed routing below 16,000 tracks of overflow at
these adjustments (``GLOBAL_ROUTE_OVERFLOW_LIMIT``), since 15,026 routed clean. Timing is
repaired again on the routed and extracted design, to a setup margin of 0.3 ns, before fill
(``flow/route.tcl``).

The whole sign-off run on trial 1 (``signoff run signoff/cabac.toml``, 34 minutes) passed 24
checks, DRC and LVS among them::

    PASS  lvs          13 of 13 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  ir           2 of 2 items passed, 1196 s
    FAIL  slack        38 of 39 items passed, 371 s
            fail setup/func/slow_1p08V_125C: -0.000787 ns (at least 0), u_stream_in.in_tid[2]$_DFF_P_/Q
            to buffer[0].u_buffer.u_sram.u_macro/A_ADDR[1]; 1 of 13669 endpoints miss
    figures: ... power_mw=33.251 ... setup_slack_ns=-0.000787 hold_slack_ns=0.057404

Its other failures were configuration: two unread inputs not yet listed, the crossing entries
(the handshake's held data is qualified, not synchronized, and the reset crossings between the
two halves were missing), a gate-level run of ``reset_table`` built from a bench that was being
edited during the run, the mutant bar (``runs/mutants.rst``) and the missing record row. With
the configuration mended, ``--only structure,crossings,gatesim`` on the same layout passed all
three.
