Whole sign-off of both outlines
===============================

Both outlines were built from commit e1669cb in one build folder (synthesis once, then floorplan
to GDS for each outline with 4 threads, about 8 minutes each) and given to the sign-off command
whole, with ``--record`` (37 minutes for the base outline with 7 threads)::

    signoff run signoff/cabac.toml -D flow=flow2 --record
    signoff run signoff/cabac.toml -D flow=flow2 -D variant=reduced --record

Both end open, with the mutant bar the only open check::

    PASS  slack        39 of 39 items passed, 356 s
    PASS  electrical   19 of 19 items passed, 351 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  lvs          13 of 13 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 1818 s
    SIGNOFF OPEN cabac-base (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record
    SIGNOFF OPEN cabac-reduced (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record

==================================  =============  =============
figure                              base           reduced
==================================  =============  =============
setup slack, func, slow (ns)        +0.111         +0.493
setup slack, shift, slow (ns)       +1.730         +0.547
hold slack, fast (ns)               +0.071         +0.068
clock skew at registers (ns)        0.398          0.509
port register skew (ns)             0.131          0.107
clock slew, typical (ps)            81.6           122.0
static IR drop                      0.098%         0.132%
power on the workload (mW)          34.6           33.4
placed cells                        45,632         45,001
standard-cell area (um2)            771,245        758,156
signal wire length (um)             3,908,542      3,616,130
router and DRC violations           0              0
==================================  =============  =============

The earlier run of the same flow with a 0.3 ns repair margin missed setup in the reduced outline
by 0.101 ns on two write-data paths into line buffer 1, and the base outline had one buffer at
323.9 fF against the 300 fF limit. Both misses came from the gap between the flow's nominal
extraction and sign-off's maximum-RC corner, and the 0.7 ns margin with a 260 fF limit in the
flow's constraints removed them.

Not run here: the kit's extra DRC rules (left out above 10,000 cells, as sign-off allows),
density rules, and IR drop from the chip's real supply points (sign-off fed each net over all
its TopMetal1 pins). The mutant bar is analysed in ``mutants.rst``.
