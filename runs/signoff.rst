Whole sign-off of both outlines
===============================

Sign-off of the second review's RTL
-----------------------------------

Both outlines were built from commit 061f800 in build folder flow3 (synthesis once, then floorplan
to GDS for each outline with 6 threads, 13 minutes for the base outline and 8 for the reduced one)
and given to the sign-off command whole with the bench of commit 942339e and ``--record``, 35 and
37 minutes with 7 threads each::

    signoff run signoff/cabac.toml -D variant=base -D flow=flow3 -j 7 --record
    signoff run signoff/cabac.toml -D variant=reduced -D flow=flow3 -j 7 --record

Both pass::

    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  lvs          13 of 13 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1834 s
    SIGNOFF PASS cabac-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cabac-reduced: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  =============  =============
figure                              base           reduced
==================================  =============  =============
setup slack, func, slow (ns)        +0.282         +0.026
setup slack, shift, slow (ns)       +1.348         +1.069
hold slack, fast (ns)               +0.072         +0.073
clock skew at registers (ns)        0.326          0.567
port register skew (ns)             0.106          0.205
clock slew, typical (ps)            139.0          67.7
static IR drop                      0.103%         0.112%
power on the workload (mW)          33.7           33.0
placed cells                        44,213         44,769
standard-cell area (um2)            751,218        759,522
signal wire length (um)             3,976,399      3,700,416
router and DRC violations           0              0
mutants caught, all and control     28/30, 17/20   28/30, 17/20
coverage, lines and branches        99.6%, 98.8%   99.6%, 98.8%
==================================  =============  =============

The earlier whole runs of the same layouts at commit 57eb9d5 (28 checks passed in each outline)
failed only ``gatesim``: six runs read ``IRQ_STATUS`` at time 0
from the random power-up value of ``ahb_irq``, which the slave now answers at the first edge after
``hresetn``. The bench was fixed in cf3efb0. A partial run before them failed ``crossings`` and
``sdc`` on the changed ``hresetn`` and was answered in the sign-off configuration
(``second_review.rst``).

The reduced outline's setup slack of +0.026 ns is small. The flow's own final report on the same
layout read +0.153 ns on its nominal extraction. The kit's extra DRC rules were left out above
10,000 cells, as sign-off allows, and IR drop was computed with every TopMetal1 pin as a supply.

Release candidate of the first freeze
-------------------------------------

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
