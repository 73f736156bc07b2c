Outline revision from the frozen scan-inserted netlist
======================================================

The reduced outline is the revision of the base outline for the north block's strip. It is built
from the base outline's scan-inserted netlist unchanged: the base flow writes that netlist right
after the chains are stitched (``base/3_scan.v``, with the database as ``base/3_scan.def``), and
the revision reads it as its synthesized netlist, swaps and stitches nothing, and keeps the logic
in every repair. Its sign-off configuration ``signoff/cabac_revision.toml`` compares the final
layout with ``base/3_scan.def`` (``[frozen]``, ports, logic and pin order).

Attempts were judged at global routing against the revision that stitches its own chains, rebuilt
on commit 9a92313 in a folder of its own: 16,542 tracks of overflow at the flow's adjustments,
4,524,256 um of global-route wire and a global-placement wire length of 2,875,093 um.

Seed
----

The chains were cut from the base outline's first placement. Measured on that placement, the
band above the upper macro tier west of the context stores' east edge holds 106,487 um2 of cells
in 242,004 um2 (44.0%), and the free height above the east column east of that edge holds 379,656
um2 in 699,925 um2 (54.2%). Compressed as the plan sets out (the band by 0.6052 towards the tier,
the height above the east column by 0.8740), they would stand at 72.7% and 62.1%. The seed keeps
every other cell in its place. Of the 37,396 cells at the seed, 31,186 took a seeded place; the
rest are tie cells that the revision's floorplan stage split again under new names and the port
buffers, which the incremental placement puts among their neighbours.

Attempts
--------

Trials 1 and 2 ran on commit cf3efb0 from patches that the repository kept until commit 9a92313.
All other attempts run on the revision flow of commit 710f5e7 or its successors, on 4 threads,
with ``NUM_CORES`` pinned. "first" and "gp" name the seed: the base's first placement or its
timing-driven global placement.

=======  =====================================================  ===========  ============  ============
attempt  placement of the revision                              placement    global-route  global-route
                                                                wire (um)    overflow      wire (um)
=======  =====================================================  ===========  ============  ============
trial 1  stock placement from the core's middle (cf3efb0)       not kept     26,240        5,139,930
trial 2  first placement scaled by 0.9397 in y (cf3efb0)        not kept     31,144        5,427,264
A        gp seed, incremental, timing and routes                3,273,176    32,470        5,178,777
B        first seed, incremental, timing and routes             3,221,196    31,120        5,110,939
D1       first seed, incremental, routes only                   2,917,115    31,824        5,182,367
D2       as B at a density of 0.72                              3,228,310    33,789        5,213,092
D4       first seed, not incremental (from the seed)            3,188,308    29,484        5,048,209
D3       as B with the logic free in every stage (not legal)    2,874,274    18,818        4,722,231
F1       as B with the logic free in global placement only      2,889,629    18,132        4,703,020
F2       as F1 from the gp seed                                 2,918,694    19,901        4,757,721
F3       as F1 on a base stitched by region and module          2,868,786    17,857        4,661,586
G2       as F1 with both upright channels free of cells         2,697,298    8,034         4,278,363
=======  =====================================================  ===========  ============  ============

Attempts A to D4 all kept about 330,000 um more wire in ordinary nets than the revision with its
own chains, while the chains themselves added little: the scan data nets of B summed 760,619 um
of half-perimeter against 695,286 um with own chains. D3 showed the cause. With the router's
keep-logic setting off, the same seed placed to 2,874,274 um, but its repair rebuilt 768 cones of
logic, which the frozen logic does not allow. F1 therefore frees the logic for the timing-driven
global placement alone, which then sizes and buffers but rebuilds no cones and copies no
registers, and keeps it in every other stage. That brought the overflow to the level of the
revision with its own chains.

F3 tried the fallback of the plan, a stitch order by region between the fixed macros and by
module (``runs/outline_revision_region.patch``). The base placed from it overflowed 14,636
tracks against 16,467 with the stitch by place, and the revision 17,857 against F1's 18,132. The
difference is small, so the base keeps its stitch order and netlist.

The remaining overflow of F1 lay in the two narrow upright channels, the 61 um gap between the
bitstream buffers and the context stores and the 48 um strip east of the east column. G2 keeps
both free of cells from the placement after stitching on, in both outlines (``flow/channels.tcl``,
``runs/routing.rst``), and halved the overflow. The flow uses G2.

The base outline's first placement and its scan-inserted netlist did not change through this
work: ``3_1_place_gp_skip_io.odb`` of the base with the channels is byte for byte that of the
base without them, and ``3_scan.v`` has the SHA-256 ``d28da75e`` in every build of this record.
