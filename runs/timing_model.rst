Timing model check of the base outline
======================================

The Liberty models of the base outline were read back against flat timing of the routed block on
2026-12-20. The layout was the base outline's final database, DEF and parasitics in
``build/flow/results/ihp-sg13g2/cabac/base``, written at 08:43 with HEAD at 710f5e7. The views
and the check were made with::

    make views variant=base NUM_CORES=2 -o build/flow/results/ihp-sg13g2/cabac/base/6_final.gds
    make check-views variant=base NUM_CORES=2 -o build/flow/results/ihp-sg13g2/cabac/base/6_final.gds
    make views-selftest variant=base NUM_CORES=2 -o build/flow/results/ihp-sg13g2/cabac/base/6_final.gds

The ``-o`` keeps make from rerunning any flow stage. ``check-views`` failed at both corners,
with the misses listed below.

Method
------

Each corner runs in two OpenROAD sessions. The first reads the final DEF, the corner's Liberty
and its scaled parasitics. The second reads the abstract and the model, in a wrapper that has the
block's ports and one instance of the model. Both read the SDC that the models were written from
(the final SDC without ``set_driving_cell``), less its port delays, so clocks, uncertainty, 5%
derates, exceptions and output loads are the same on both sides. Every port then gets a delay of
0 at its interface's clock (``s_axis_*`` and ``se_*`` on clk, ``ahb_*`` on hclk), and the same
figures are read on both sides:

==============  ==============================================================================
figure          read as
==============  ==============================================================================
setup, hold     worst setup and hold slack from each input to registers of its clock
output max/min  latest and earliest arrival at each output, launched by its clock, at the
                SDC's load
insertion       least and greatest latency of the rising edge at the registers, from the
                latency report with the model's internal latency included
==============  ==============================================================================

A difference is counted in ps, positive where the model is more optimistic than the layout
(more slack, a later earliest output, an earlier latest output, a narrower latency range). The
limit is 5 ps either way (``CHECK_LIMIT_PS``). Both sides read the same parasitics and
constraints, and the model is read at the SDC's own slews, where its check tables have a point,
so only the model's tabulation and the delay calculation of the two timers remain. 5 ps is a
twentieth of the 0.1 ns hold margin that the flow keeps at every endpoint.

Results
-------

=============  =====  ==========================  ==========================
figure         items  slow, largest + / - (ps)    fast, largest + / - (ps)
=============  =====  ==========================  ==========================
setup          98     +1.2 / -3.8                 +0.5 / -2.5
hold           98     +0.2 / -8.2                 +0.5 / -2.4
output max     105    +0.5 / -6.4                 +0.9 / -0.5
output min     105    +0.6 / -2.7                 +0.1 / -1.6
insertion min  2      +55.1                       +21.7
insertion max  2      +96.0                       +40.3
=============  =====  ==========================  ==========================

``s_axis_tkeep[3]`` and ``ahb_htrans[0]`` reach no timed register in either session and count
as agreeing. The slow corner had 37 misses of 410 items and the fast corner 4::

    timing model check slow: FAIL (37 of 410 beyond 5 ps)
    timing model check fast: FAIL (4 of 410 beyond 5 ps)

Misses
------

========================================================  ======  ===============  ===============
item                                                      corner  model - flat     cause
========================================================  ======  ===============  ===============
insertion max, clk                                        slow    +96.0 ps         nominal latency
insertion min, clk                                        slow    +55.1 ps         nominal latency
insertion max, hclk                                       slow    +41.4 ps         nominal latency
insertion min, hclk                                       slow    +39.5 ps         nominal latency
insertion max, clk                                        fast    +40.3 ps         nominal latency
insertion min, clk                                        fast    +21.7 ps         nominal latency
insertion max, hclk                                       fast    +17.4 ps         nominal latency
insertion min, hclk                                       fast    +16.9 ps         nominal latency
hold, ahb_haddr[0-3, 5, 7-15], 14 bits                    slow    -5.1 to -7.6 ps  timer
hold, ahb_hwdata[4, 8, 9, 11, 14, 18-24, 28-31], 16 bits  slow    -5.2 to -8.2 ps  timer
output max, s_axis_tready                                 slow    -6.4 ps          not found
output max, s_axis_room[1] and s_axis_room[2]             slow    -5.7 ps          not found
========================================================  ======  ===============  ===============

Each item and its figures are in ``build/flow/checks/views_base/timing_model_CORNER.txt``.

Nominal latency. The model's clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk`` and ``hclk``) are the tree's nominal latency, while flat
timing applies the SDC's 5% derates to it: 1.9204 ns x 1.05 is the flat 2.0164 ns, and
1.0949 ns x 0.95 is within 0.4 ps of the flat 1.0398 ns. The setup and hold checks of the model
already hold the derated tree, so the ports' timing is not affected. A chip team that balances
its tree to the model's latency gets the nominal figure, and one that reports the latency at the
block's clock pins sees a range 5% narrower at each end than flat timing of the block. The
models were not changed.

Timer. The models are written by the router's timer, and the flat side is OpenROAD, which the
sign-off command uses. The flat step was run once more in the router on the same inputs, outside
the make target. Its figures equal the model's within 0.1 ps at these 30 inputs, and agree with
OpenROAD within 1.2 ps on setup, clock-to-output and insertion. On ``ahb_haddr[15]`` the two
timers carry different slews out of ``_38641_`` (``sg13g2_a22oi_1``), which follows an input
buffer with a 0.45 ns slew: 97 ps in OpenROAD and 79 ps in the router, so the inverter after it
is 7 ps faster in the model. The model asks these inputs to hold 5 to 8 ps longer than sign-off's
timer does, which is safe at the chip.

Not found. At three ``s_axis`` outputs the model's latest arrival is 6 ps after flat timing.
Without derates the model gives 5.2044 ns for ``s_axis_room[1]`` and OpenROAD 5.1990 ns, so the
difference lies in the nominal arc, and the router's own flat timing agrees with OpenROAD there
within 0.4 ps. It is not interpolation in load: with that output's load set to 39 fF, a point of
its table, the difference stayed at 5.8 ps. The path passes slews of up to 0.77 ns behind a
buffer that repair added for capacitance. The model is late, which is safe at the chip.

Self-test
---------

``views-selftest`` gave each own check of the views a bad input, and each failed on it. The
timing model check was given the slow model with the setup arc of ``se_ready`` made 20 ps longer::

    MISS setup         se_ready           clk   model 6.6952 flat 6.7154 diff -20.2 ps
    selftest: the timing model check fails on the longer se_ready setup, as it must

The pin table failed on ``se_valid`` moved 184 um into the die and on ``se_valid`` taken out of
the DEF, and the abstract check failed on the abstract as the writer leaves it (obstructions on
TopMetal1 and TopMetal2, and over the keep-out).

Not checked
-----------

The model's arcs at the scan ports, ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn`` were
not compared, nor its combinational arcs from ``scan_en`` to ``scan_out``, its pulse-width and
period checks, or its tables at other slews and loads than the SDC's. Paths from an input to
registers of the other clock were not compared. The reduced outline was not routed at the time
and has no record yet.
