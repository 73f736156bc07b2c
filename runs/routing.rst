First routes of the base outline
================================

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
