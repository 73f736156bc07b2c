Second review: resets, room flags and stops
===========================================

Six cases from a second reading of the requirements and the plan were each given a test or a
check, run first on the design at commit 60df1a3 and then on the fixed design of commit 061f800.
The review table (DR-12 to DR-16) gives the cases; this record gives the runs.

=====  ===========================================  ==============================  ==========================
case   test or check                                design at 60df1a3               design at 061f800
=====  ===========================================  ==============================  ==========================
DR-12  reset-domain check, synthesized and final    FAIL, 16 flops of the crossing  PASS (base and reduced)
       netlists
DR-13  ``errors``: idle thread fed one-word         FAIL, room high with 3 records  PASS, flag low after the
       slices at the earliest legal cycle           held                            fourth slice, tready high
DR-14  ``errors``: 1,200 and 1,500 words after a    FAIL, thread stays in state 4   PASS
       stop, sent after the abort or the end
DR-15  ``reset_fabric``: SCRATCH write at hclk      FAIL, SCRATCH reads 0           PASS
       edge 1 after ``hresetn``
DR-16  ``reset_core``: ``TABLE_VALID`` and a        not built (no flag)             PASS
       refused start after ``rst_n``
(4)    ``multislice``: 32 bursts of 16 at the       PASS                            PASS
       earliest cycle the rule allows
=====  ===========================================  ==============================  ==========================

The bench results on the earlier design come from the new bench with one earlier RTL file put
back (``stream_in.v``, ``thread_state.v``) or, for DR-15, a copy of the top level with the slave on
the resynchronized reset. The line that failed the earlier stream input::

   [156016.647 ns] s_axis_room[0] is 1 with 3 words and 3 slice ends taken by the idle thread two edges before, 0 specified

The reset-domain check on the earlier synthesized netlist::

   violations in u_crossing: 6
     u_crossing.busy$_DFF_PP0_: clk flop, ports hresetn, through u_fabric_reset.stage2$_DFF_PN0_ (hclk)
     u_crossing.request$_DFF_PP0_: hclk flop, ports rst_n, through u_core_reset.stage2$_DFF_PN0_ (clk)
   FAIL 16 flops are cleared or set from another domain

DR-12 cannot be seen in simulation. With the earlier crossing the new ``hresetn`` pulse sweep
passes, because an asynchronous clear in simulation takes effect at once and never inside a
setup window. The structural check is therefore the test, and the sweep only shows that the
new crossing still performs every write once or not at all.

Sign-off configuration
----------------------

The first partial sign-off of the fixed design (``--only`` of the layout, timing and structure
checks on the base layout of build folder flow3) failed two items, both from the change of
``hresetn`` to a timed input:

::

   fail reset/rst_n: u_core_reset.stage2, u_fabric_reset.stage2: matches no crossing that an earlier entry has not taken
   fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 7.3] ns ...)

The reset crossing now names ``rst_n`` alone, since neither synchronizer output crosses a domain
any more. ``hresetn`` is the bus reset of AHB-Lite, and the specification's port limits name only
the ``ahb_*`` ports, so the configuration adds a budget of [0, 7.3] ns for ``hresetn`` in the
functional mode, the AHB-Lite figure of the requirements. A rerun of crossings, sdc, constrained and
exceptions then passed. In the same run, slack, clocks, electrical, routing, IR drop, DRC and LVS
passed on the base layout, with setup +0.282 ns, hold +0.072 ns and 33.7 mW. Recovery of
``hresetn`` into the AHB slave has 1.42 ns of slack at the slow corner in the flow's final report.
