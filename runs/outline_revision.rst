Outline revision from the frozen scan-inserted netlist (trial)
===============================================================

The requirements freeze the scan-inserted netlist for the outline revision. Today both outlines
are built from one synthesized netlist, and each stitches its own scan chains after its own first
placement, so the reduced outline's netlist differs from the base outline's in the chain order.
A trial on commit cf3efb0 built the reduced outline from the base outline's scan-inserted netlist
instead. Its scripts are not part of the flow. They are kept as two patches against that commit,
``runs/outline_revision_trial.patch`` (flow hooks, settings, Makefile and the revision's sign-off
configuration) and ``tools/outline_revision_trial.patch`` (the make include and the hook that keeps
the logic), with the build folder flow4.

What the trial does:

* the base flow writes its netlist after the chains are stitched and before any repair
  (``3_scan.v``), and the reduced flow reads it in place of the synthesized netlist;
* the reduced flow swaps and stitches nothing, and makes its first global placement without
  stitching;
* its repair keeps the logic (no pin swaps, no rebuilt cones, no copied registers), so that a
  ``[frozen]`` table with ``keep = ["ports", "logic"]`` against ``3_scan.v`` can hold it;
* ``signoff/cabac_revision.toml`` includes the block's configuration and adds that table.

The base outline's placement was unchanged by the trial's flow changes (``3_place.def`` has the
same SHA-256, ``16eada40``, as the layout that was signed off).

Results
-------

The first attempt stopped in global placement of the reduced outline::

   [ERROR GPL-0303] Region capture_0 has no free row area for its instances.

With the chains already stitched, the stock macro placer that runs after the flow's own macro
placement judged the die crowded and put 13 soft blockages around the fixed macros, over the
capture strips (``MPL-0076``, ``MPL-0106``). A zero halo for that placer (``MACRO_PLACE_HALO = 0
0``) removed them, and the reduced outline then placed and built its clock tree. Global routing
then stopped above the flow's overflow gate:

=========================================  ==================  ==================  ==================
figure (reduced outline)                   own chains (flow3)  base chains         base chains,
                                                               (flow4)             seeded (flow4)
=========================================  ==================  ==================  ==================
utilization at placement                   52.2%               52.7%               52.5%
global-route usage, all layers             35.97%              41.19%              43.69%
global-route wire length                   4,524,256 um        5,139,930 um        5,427,264 um
overflow at the flow's adjustments         16,542 tracks       26,240 tracks       31,144 tracks
=========================================  ==================  ==================  ==================

::

   [WARNING GRT-1285] 1143 nets must cross the edge of the area from (0.0, 0.0) to (2211.8, 612.0) um,
   but at these settings the router counts 839 tracks across it, so the route can't finish.

The chains follow the base outline's placement, and in the reduced outline the placer does not put
chain neighbours next to each other again, so about 615,000 um more wire must cross the tiers
through the few gaps between macros.

A second trial seeded the reduced placement with the places from which the base chains were cut
(the base outline's first placement), scaled in y by 0.9397, and went on from there with an
incremental, timing- and routability-driven global placement after the stage's own one
(``runs/outline_revision_seed.patch``, on top of the first trial's patches). 31,123 cells took the
seeded places. The route came out worse, with 31,144 tracks of overflow and 1,214 nets across a cut
at y = 482 um. The seed is a placement made without timing and without the chains, and the
incremental placement probably spread it again, so the chains did not stay local either; this was
not measured. A stitch
order that both outlines keep (by module and region rather than by position) was not tried. The
outline revision therefore still stitches its own chains, which is listed as open.
