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
`-D variant=reduced` for the second) on the layouts built from commit e1669cb, unless a row says
otherwise. Both runs end **SIGNOFF OPEN**: 28 checks pass and one, the mutant bar, is open, so the
block is **not signed off** yet.

| target | specification | base | reduced |
|---|---|---|---|
| core clock `clk` | 120 MHz (8.333 ns), setup uncertainty 0.25 ns, slow corner 1.08 V 125 C with 5% OCV | setup slack +0.111 ns | setup slack +0.493 ns |
| fabric clock `hclk` | 75 MHz, asynchronous, setup uncertainty 0.4 ns | met (inside the slack figure) | met |
| hold | 0.05 ns uncertainty, also at the fast corner | +0.071 ns (fast) | +0.068 ns (fast) |
| modes | functional, and scan shift at 25 MHz | both timed at slow, typical and fast corners; shift setup +1.73 ns | both timed; shift setup +0.55 ns |
| full scan and clock gating | | 8 chains (7 x 893 flops on clk, 183 on hclk), shift simulation passes on the routed netlist; 66 clock gates | same |
| port budgets | slice data 3.3 ns, syntax elements 2.9 ns, AHB-Lite 7.3 ns | met, port register skew 0.131 ns | met, 0.107 ns |
| pin edges | slice data west, syntax elements north, AHB-Lite east, clocks, reset and scan south | floorplan check passes | passes |
| outline | 1.6:1, 49% utilization | core 2,209.92 x 1,379.70 um (1.602:1), 50.1% | 6% lower (0.940), 56.0% |
| keep-out | 180 um square, south-west, all layers | nothing of the block in it | same |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1 | routing and grid checks pass | pass |
| static IR drop | 2.5% per rail | 0.098% (ideal supplies over the TopMetal1 pins) | 0.132% |
| DRC and LVS | clean, no waiver | 0 and clean (extra rules left out above 10,000 cells) | 0 and clean |
| throughput | 950 bins per 1,000 slots of busy threads | 972 (workload run) | 972 |
| cells | about 30,000; ceiling 60,000 | 32,259 synthesized, 45,632 placed with clock tree, repair and ties | 45,001 placed |
| pins of the two outlines | differ only along the north edge | macros and west, east and south pins identical; north pins differ in y | |
| coverage | 90% of lines and branches | 99.5% and 98.7% | same |
| mutants | 26 of 30, 14 of 20 in control | **25 of 30 (open)**, 16 of 20 | same |
| power | (recorded) | 34.6 mW on the workload | 33.4 mW |

Open items:

- The mutant bar: 25 of 30 caught against 26 (`signoff/pending`, `runs/mutants.rst`).
- The outline revision, as an ECO of a frozen scan-inserted netlist with its own sign-off
  configuration and a `[frozen]` table, is not built yet; both outlines are built from the same
  synthesized netlist, but each stitches its own scan chains.
- Three threads would come nearer the planned 30,000 placed cells than four (`runs/sizing.rst`);
  the default stays at four, because the chip decodes four channels.
- Table writes answered ERROR around a core reset may stand (review finding DR-11).

The RTL is frozen at commit 86a454e (see the specification).

## Using the repository

Required tools, all installed on the build machine: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every
generated file and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it): model check, bench with coverage and mutants, four-state reset check, both outlines through placement with the floorplan and scan check, the scan shift simulation, equivalence of the placed netlist and the early sign-off checks |
| `make signoff` | both outlines from a clean checkout to GDS and hand-off views, the sign-off command on each, and the own checks on the routed designs |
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
