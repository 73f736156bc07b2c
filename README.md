# Brookite CABAC decoder

Brookite-CABAC is the entropy decoder of a four-channel H.264 decoder chip, in IHP SG13G2 at
120 MHz. It decodes the CABAC slice data of four independent High-profile streams (4:2:0, 8-bit,
progressive frames) as four threads that share one arithmetic decoder and one syntax sequencer in
a fixed rotation, one bin per cycle. Slice data comes in on a 32-bit AXI4-Stream, every decoded
syntax element leaves on a 64-bit valid/ready link, and firmware controls the threads over
AHB-Lite. The block holds 13 SRAMs: a bitstream buffer, a context store and a line buffer per
thread, and the shared table of context initialization values.

![Routed base outline](doc/layout_base.png)

The block is delivered in two outlines from one netlist: `base` for the chip trial and `reduced`,
6% lower, for tapeout. Macros and every west, east and south pin keep their coordinates in both.

## Targets and results

Figures are from the whole sign-off run of each outline (`signoff run signoff/cabac.toml`,
`-D variant=reduced` for the second) on the layouts built from commit 061f800, with the testbench
of commit 942339e (`runs/signoff.rst`). Both runs end **SIGNOFF PASS** with 29 checks passed, and
the project's own checks pass on the same layouts: the reset-domain check, the scan shift
simulation through all eight chains, the four-state reset simulation and the floorplan check.

| target | specification | base | reduced |
|---|---|---|---|
| core clock `clk` | 120 MHz (8.333 ns), setup uncertainty 0.25 ns, slow corner 1.08 V 125 C with 5% OCV | setup slack +0.282 ns | setup slack +0.026 ns |
| fabric clock `hclk` | 75 MHz, asynchronous, setup uncertainty 0.4 ns | met (inside the slack figure) | met |
| hold | 0.05 ns uncertainty, also at the fast corner | +0.072 ns (fast) | +0.073 ns (fast) |
| modes | functional, and scan shift at 25 MHz | both timed at slow, typical and fast corners; shift setup +1.348 ns | both timed; shift setup +1.069 ns |
| full scan and clock gating | | 8 chains (7 x 893 flops on clk, 186 on hclk), shift simulation passes on the routed netlist; 66 clock gates | same |
| port budgets | slice data 3.3 ns, syntax elements 2.9 ns, AHB-Lite 7.3 ns | met, port register skew 0.106 ns | met, 0.205 ns |
| pin edges | slice data west, syntax elements north, AHB-Lite east, clocks, reset and scan south | floorplan check passes | passes |
| outline | 1.6:1, 49% utilization | core 2,209.92 x 1,379.70 um (1.602:1), 48.8% | 6% lower (0.940), 56.1% |
| keep-out | 180 um square, south-west, all layers | nothing of the block in it | same |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1 | routing and grid checks pass | pass |
| static IR drop | 2.5% per rail | 0.103% (ideal supplies over the TopMetal1 pins) | 0.112% |
| DRC and LVS | clean, no waiver | 0 and clean (extra rules left out above 10,000 cells) | 0 and clean |
| throughput | 950 bins per 1,000 slots of busy threads | 972 (workload run) | 972 |
| cells | about 30,000; ceiling 60,000 | 30,890 logic cells at four threads, the nearest of three to five (`runs/sizing.rst`); 32,403 synthesized, 44,213 placed with clock tree, repair and ties | 44,769 placed |
| pins of the two outlines | differ only along the north edge | macros and west, east and south pins identical; north pins differ in y | |
| coverage | 90% of lines and branches | 99.6% and 98.8% | same |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | same |
| power | (recorded) | 33.7 mW on the workload | 33.0 mW |

Open items:

- The outline revision is not yet built from the frozen scan-inserted netlist. Both outlines come
  from one synthesized netlist, but each stitches its own scan chains. A trial that took the base
  outline's scan-inserted netlist unchanged overflowed global routing (26,240 tracks against
  16,542 with its own chains), because the chains follow the base placement, and a second trial
  seeded from the base placement overflowed more (`runs/outline_revision.rst`).
- The specification's limits give no budget for `hresetn`, which is now released on an hclk edge
  and timed. The sign-off configuration adds the AHB-Lite budget of 7.3 ns for it.
- The reduced outline's setup slack is small (+0.026 ns at sign-off, +0.153 ns in the flow's
  own report).

The RTL is frozen at commit 061f800 (see the specification). A second review of the plan changed
resets, room flags and stops before it (`doc/design_review.rst`, DR-12 to DR-16).

## Using the repository

Required tools, all installed on the build machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every
generated file and may be a link to a cache folder.

A clean clone of commit 41f9ec6 (later commits change documents only) passed `.ci/run` with an
empty HOME in 14 minutes 23 seconds with 8 cores.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it): model check, bench with coverage and mutants, four-state reset check, reset-domain check, both outlines through placement with the floorplan and scan check, the scan shift simulation, equivalence of the placed netlist and the early sign-off checks |
| `make signoff` | both outlines from a clean checkout to GDS and hand-off views, the sign-off command on each, and the own checks on the routed designs |
| `make reset-domains` | the reset-domain check on the synthesized netlist (`RDC_NETLIST=` for another) |
| `make final views variant=base` | one outline to GDS and its hand-off views in `build/flow/views/base` |
| `make cases` | regenerates the test cases from the reference model |

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | units, bin loop, memories, clocks, resets and test |
| [doc/interface.rst](doc/interface.rst) | ports, stream rule, output words, registers, resets, seen from outside |
| [doc/physical.rst](doc/physical.rst) | floorplan, power grid, constraints, clock tree, routing, budgets |
| [doc/integration.rst](doc/integration.rst) | notes for the chip team |
| [doc/verification.rst](doc/verification.rst) | testbench runs and the own checks |
| [doc/model.rst](doc/model.rst) | reference model and case generator |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/README.rst) | table of runs and a record of each run that decided something |
