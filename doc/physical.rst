Physical design
===============

The block is implemented flat in IHP SG13G2 with the PDK's standard cells and 13 of its SRAM
macros. It is delivered in two outlines: ``base`` for the chip trial and ``reduced``, its revision
for tapeout, which is 6% lower because the reference-picture cache takes a strip along the north
edge. The macros and every west, east and south pin are placed for the reduced outline and keep
their coordinates in the base outline, whose extra height becomes logic area. The revision is
built from the base outline's scan-inserted netlist unchanged (see Outline revision). The flow
reads ``flow/config.mk`` with ``variant=base`` or ``variant=reduced``.

Figures marked (placement run) come from ``make place`` on both variants from one netlist, run on
2026-12-20 (reduced at 00:08, base at 00:11), before the revision was built from the base's
netlist. They are taken at placement with ideal clocks and estimated wires, before the clock tree
exists. Later sections name their own runs.

Floorplan
---------

Outline
~~~~~~~

Utilization is standard-cell area, clock tree and repair buffers included and fill excluded, over
the core area less the macros and the part of the keep-out that lies in the core. The target is
49% in the base outline. The core was sized from the first placement of the full RTL (base
variant on a 2,217 x 1,387 um core, 2026-12-19) and an allowance of 5% for the clock tree and
hold repair that follow placement.

==============================================  ==============
item                                            value
==============================================  ==============
placed standard cells (first placement)         719,159 um2
allowance for clock tree and hold repair        5%
cell area to fit                                755,100 um2
free area at 49%                                1,541,000 um2
macros                                          1,479,351 um2
keep-out inside the core                        31,550 um2
core area                                       3,051,900 um2
core at 1.6:1                                   2,209.9 x 1,381.2 um
==============================================  ==============

Rows are 3.78 um high and sites 0.48 um wide, so the core is 4,604 sites wide. The base core
has 365 rows and the reduced core 343, which is 6.0% lower. The die's row grid starts at its
south edge, so the core starts one row above it. The core also stands 0.96 um inside the west and
east edges and 0.84 um under the north edge, so that the outer Metal1 rails stay inside the die.

=========================  =====================  =====================
figure                     base                   reduced
=========================  =====================  =====================
die (um)                   2,211.84 x 1,384.32    2,211.84 x 1,301.16
core (um)                  2,209.92 x 1,379.70    2,209.92 x 1,296.54
core area                  3,049,027 um2          2,865,250 um2
free area                  1,538,125 um2          1,354,348 um2
utilization at 755,100     49.1%                  55.8%
=========================  =====================  =====================

The base die is 1.598:1. The reduced die keeps the width and is 1.700:1. The flow prints the
utilization by this definition after the scan swap and again after placement.

Keep-out
~~~~~~~~

The chip's temperature and process monitor takes a 180 um square at the southwest corner of the
die. The floorplan hook places a hard placement blockage there and a routing obstruction on
every routing and cut layer, Metal1 to TopMetal2, and shortens the rows that reach into it. No
cell, wire or supply strap is placed in it.

Macros
~~~~~~

Each SRAM has all its signal pins on its bottom edge in Metal2 and blocks Metal1 to Metal4, and
its supply pins run upright on Metal4. Every macro therefore stands upright, R0 with its pins
facing down or MX with its pins facing up, and each pin edge faces a logic channel. The macro
hook finds the instances of each SRAM type and orders them by name, which gives thread order.
Coordinates below are the macro's lower left corner in the final die; the floorplan stage places
the five SRAMs marked (moved) 1.89 um lower, where their backs meet (SRAM spacing, below).

=======================  ==========  ==========  ======  ==================================
macro                    x (um)      y (um)      orient  pins face
=======================  ==========  ==========  ======  ==================================
line buffer 0            191.04      3.78        MX      south channel, 81.6 um
bitstream buffer 0       0.96        204.12      R0      south channel
bitstream buffer 1       0.96        425.78      MX      slice-data channel, 87.8 um (moved)
bitstream buffer 2       0.96        733.32      R0      slice-data channel
bitstream buffer 3       0.96        954.98      MX      north logic area (moved)
context store 0          747.36      204.12      R0      south channel
context store 1          747.36      425.78      MX      slice-data channel (moved)
context store 2          747.36      733.32      R0      slice-data channel
context store 3          747.36      954.98      MX      north logic area (moved)
line buffer 1            1,378.40    3.78        MX      east channel 1, 81.6 um
initialization table     1,378.40    204.12      R0      east channel 1
line buffer 2            1,378.40    397.35      MX      east channel 2, 88.8 um (moved)
line buffer 3            1,378.40    604.96      MX      logic area above the east column
=======================  ==========  ==========  ======  ==================================

The bitstream buffers and context stores form two tiers of back-to-back pairs, 1.89 um apart,
with a 60.9 um channel between the two columns. Bitstream buffer 0 stands 24 um above the keep-out, because
about 100 of its pins lie at x below 180 um and need that strip to leave. The east column holds
line buffer 1, the table, line buffer 2 and line buffer 3 from the south edge up. Each of its
channels opens west into the logic region, which runs the full height between the context stores
(east edge 1,149.97 um) and the east column (west edge 1,378.40 um), is 228 um wide, and widens
south of context store 0 (east of line buffer 0) and above the east column at 723.74 um. The east
column stands 48 um off the east edge, so that each of its channels also opens east into a strip
that runs north and south. The top tier ends at 1,174.75 um, which leaves 210 um of logic area in
the base outline and 126 um in the reduced one.

The plan had line buffers 0 and 1 side by side on the south edge and line buffer 3 facing line
buffer 2. Global routing of that arrangement in the reduced outline needed up to 188% of the
tracks where line buffer 1 and the table faced each other across one channel with a single exit
(review finding DR-10, ``runs/congestion.rst``).

Rows are cut 4 um around every macro, and row pieces narrower than 20 um are dropped, since no
TopMetal1 strap would cross them.

SRAM spacing
~~~~~~~~~~~~

The kit's SRAM layouts draw NWell up to their top edge (the edge opposite the pins) and Metal2
within 0.03 um of it. Two SRAMs whose top edges meet, as the two SRAMs of each back-to-back pair
and the table and line buffer 2 do in the floorplan, break the kit's rules NW.b (NWell space or
notch, 0.62 um) and M2.b (Metal2 space, 0.21 um) along the whole shared edge. Sign-off, which
takes the SRAMs as black boxes, reads the NWell of two SRAMs as different nets and asks 1.8 um
between them (NW.b1). The floorplan places the pairs back to back, and a stage at the end of the
route stage (``flow/macro_space.tcl``, after the timing repair and the fill cells) moves the upper
SRAM of each such pair up by 1.89 um (``MACRO_SPACE_UM``) into its own 4 um halo, where no row
lies, and routes the nets on its pins again; the detailed router also moves any other wire that the
moved SRAM now meets. The gap lies between 1.8 um and 1.975 um: above, the NWell that a moved SRAM
draws 0.225 um beyond its pin edge would come within 1.8 um of the rows, which are cut 4 um from
the SRAM's place in the floorplan. Every cell, the clock tree and the rest of the wiring keep the
places that met timing. The stage fails if two SRAMs remain closer than the gap or the router
leaves a violation, and the floorplan check of the final layouts requires 1.8 um between any two
SRAMs.

Sign-off takes the kit's SRAMs as black boxes: it checks spacing and shorts to their metal, not the
shapes inside them against each other, and it leaves the maximal deck's extra rules out above
10,000 cells. ``make macro-drc`` (``scripts/macro_drc.py``) cuts a window out of the final GDS
around each SRAM (its box grown by 20 um), runs the kit's main deck and its maximal deck on each
window, and fails on any marker within 2 um of the SRAM's box. Markers that each SRAM gives alone
in the same place are the kit's own and are listed apart; markers farther out lie in the logic
area, which sign-off's main deck covers, or at the window's cut line.

Capture strips
~~~~~~~~~~~~~~

Every SRAM's read data is captured in registers next to its pins. A fence region of 8 rows
(30.24 um), 4 um away from the pin edge and as wide as the macro, holds the registers that its
data outputs drive, found through any buffers. Other cells may use the strip too. The strips of
two macros that face each other across a channel do not meet, and bitstream buffer 0's strip
stops at the keep-out. Global placement is timing driven, because without it the logic that
reads the table's strip spread over three parts of the east side and missed the clock by 1.7 ns.

=====================================  =============  =============
capture register to its macro's edge   base           reduced
=====================================  =============  =============
farthest, any SRAM (placement run)     52.9 um        49.1 um
=====================================  =============  =============

Upright channels
~~~~~~~~~~~~~~~~

Over the SRAMs only Metal5 is free, and it runs horizontally, so wires between the tiers run
upright through a few channels. Two of them are narrow: the 60.9 um gap between the bitstream
buffers and the context stores, which carries their read data and the issue path to the decoder,
and the 48 um strip between the east column and the east edge, which carries the table's and the
AHB crossing's data. Cells placed there take Metal2 for their pins, and in the first routes of
both outlines most of the global-route overflow lay in these two channels. From the placement
after the scan chains on, a placement blockage keeps both free of cells (``flow/channels.tcl``),
which halved the overflow (``runs/routing.rst``). They take 93,560 um2, 6.9% of the revision's
free area, which the utilization below still counts as free.

Pins
~~~~

Pins are placed by side at fixed coordinates of the die, in the order listed, evenly over the
stretch given. West and east pins are on Metal3, north and south pins on Metal2.

=========  ====================================================  ======  =========================
edge       ports, in order                                       count   stretch (um)
=========  ====================================================  ======  =========================
west       s_axis_tdata, tkeep, tid, tlast, tvalid, tready,      46      y 645 to 720
           room
east       ahb_hsel, haddr, htrans, hwrite, hsize, hwdata,       91      y 800 to 1,150
           hready, hrdata, hreadyout, hresp, irq
south      scan_in, scan_en, test_mode, rst_n, clk, hclk,        22      x 990 to 1,410
           hresetn, scan_out
north      se_data, se_valid, se_ready                           66      x 1,160 to 1,416.40
=========  ====================================================  ======  =========================

West pins lie in the channel between the bitstream buffer tiers (645.55 to 733.32 um; the lowest pin's centre is at 645.54 um, beside bitstream buffer 1's
corner), and east
pins reach at most 83.1% of the base height. South pins stand from x 999.36 to 1,398.72 um, east of
line buffer 0 (east edge 975.52 um); ``scan_out[6]`` (x 1,379.52 um) and ``scan_out[7]`` (x
1,398.72 um) lie under line buffer 1 (x from 1,378.40 um, south edge at y 3.78 um), and their nets
leave along the strip below it. Only the north pins move between the outlines, and only in y. In
the placement runs the 225 signal pins and the 13 macros of the two DEF files were compared: the 66
north pins differ in y alone, and no other signal pin or macro differs. The supply pins, which are
the TopMetal1 straps, are shorter in the reduced outline.

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to Metal5. Tracks on Metal1 to Metal5 follow the cell grid, 0.48 um in x
and 0.42 um in y, because the platform's tracks miss it. The global route stage's capacity
adjustment is 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5
(``flow/global_route.tcl``); the floorplan stage sets 0.3 on every signal layer
(``flow/fastroute.tcl``). Over a macro only Metal5 is free, and it runs horizontally, so
vertical wiring crosses a tier only through the channels.

Scan chains
~~~~~~~~~~~

After the floorplan every flop is rebuilt as its scan twin under its own name
(``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``, and likewise for the other three flops), with
its scan enable on ``scan_en``. After a first global placement the flops are ordered along 40 um
bands, west to east and back, and cut into chains: seven balanced chains on clk and one on hclk.
Each chain's last flop drives its ``scan_out`` port through an AND gate with ``scan_en``, so the
port stays low and untimed in functional operation. No chain ends on a synchronizer's first stage
(the first flop of ``sync_cell`` or ``reset_sync``, or any flop fed straight from the other
domain). ``scan_en`` is buffered as a tree by the repair after global placement.

=========================  ==================================================
figure                     value
=========================  ==================================================
scan flops                 6,437 (release run), 6,434 (placement run)
chains 0 to 6 (clk)        893 flops each
chain 7 (hclk)             186 flops (release run), 183 (placement run)
scan_en tree (base)        1,132 buffers, 21 levels deep (placement run)
=========================  ==================================================

The change of release 1.1 adds one flop to chain 1 and one to chain 7 of the tapeout outline.

The scan_en tree is deep because the repair buffers it along long wires. Its delay is not timed in
sign-off, where scan_en is constant in both modes, but it sets how long scan_en takes to settle
between capture and shift.

The base outline's database right after stitching is the frozen scan-inserted netlist. The flow
writes it as ``3_scan.v`` and, with its places and pins, as ``3_scan.def`` (``flow/scan_netlist.tcl``),
together with the places of that first placement (``flow/places.tcl``), which seed the revision.

Outline revision
----------------

The reduced outline reads ``base/3_scan.v`` as its netlist, so the base outline is built first.
It runs the same floorplan scripts, which place the macros and pins by query, and swaps and
stitches nothing. Every repair keeps the logic (``tools/keep_logic.tcl``): cells may be sized and
buffered, gates cloned and like pins swapped, and no cone of logic is rebuilt and no register
copied. ``signoff/cabac_revision.toml`` holds the final layout to ``base/3_scan.def`` for ports,
logic and pin order.

The chains follow the base outline's first placement, so a placement of the revision that starts
from the middle of the core, as the stock stage does, puts chain neighbours far apart and
overflowed global routing by 26,240 tracks. The revision therefore replaces the stock global
placement with its own (``flow/revision_place.tcl``):

#. Each cell starts at its place in the base outline's first placement.
#. West of the context stores' east edge, the band above the upper macro tier is compressed
   towards the tier by 0.605 (from 210.6 to 127.5 um). East of that edge, the whole free height
   above the east column (from 723.7 um) is compressed by 0.874 instead, so that the density there
   rises 1.14 times rather than 1.65 times. Cells below keep their places.
#. The upright channels are kept free of cells, as in the base outline (see Upright channels).
#. Global placement goes on incrementally from there, timing and routing driven. For this step
   alone the logic is free but for rebuilt cones and copied registers (``tools/place_logic.tcl``):
   under the keep-logic setting the same placement ended 330,000 um longer.

The band's fill was measured on the base's first placement before the seed was used: 44.0% west
of the context stores' edge and 54.2% above the east column, which the compression takes to 72.7%
and 62.1%. The attempts and their global routes are in ``runs/outline_revision.rst``.

Only the north pins differ between the final layouts of the two outlines, and those in y alone.
The floorplan check (``make check-floorplan CHECK_STAGE=final``) compares each pin's side, x, y,
size and layer, and each macro's place and orientation, with the other outline's, and is seen
failing on a copy of the reduced placement with one east pin moved by 0.84 um
(``make check-floorplan-selftest``).


Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 straps, which are the block's supply pins,
and Metal5 straps over the SRAMs. TopMetal2 belongs to the chip and is not used.

=================  ===========  ===========  ===============================  =========================
layer              width (um)   pitch (um)   place                            joins
=================  ===========  ===========  ===============================  =========================
Metal1 rails       0.44         3.78         on the row boundaries            TopMetal1 by via stacks
TopMetal1 straps   2.2          75.6         VDD at 13.6 um from the core's   Metal1 and Metal5
                                             edge, VSS 37.8 um further
Metal5 straps      2.0          40.0         VDD and VSS pairs 2.0 um apart   Metal4 pins and TopMetal1
(SRAMs only)                                 across each macro
=================  ===========  ===========  ===============================  =========================

Each SRAM's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4, ``VDD!`` over the
lower 47 um of the macro and ``VDDARRAY!`` above it. The Metal5 pairs cross them and reach the
TopMetal1 straps above. At a 40 um pitch at least one pair crosses the ``VDD!`` part in either
orientation. The Metal5 straps take 4 um of every 40 um over a macro, which leaves nine tenths of
the only free horizontal layer there for signals. The standard-cell area has no Metal5 straps,
because straps there blocked the via stacks from the rails to TopMetal1 and left rows
unconnected.

The keep-out's obstructions cut the three TopMetal1 straps that would cross it, which then start
at its north edge, and no row and so no rail lies in it. After the grid is built the floorplan
stage checks that every wire of VDD and VSS reaches the TopMetal1 pins. That check follows wires
only, so a second one checks that each supply pin shape of every SRAM lies under a Metal5 strap of
its net for at least 1 um. Either check stops the flow when it fails. Both passed in the placement
runs, and the second was seen to fail (1,108 shapes) on a copy of the grid without its Metal5
straps. Static IR drop against the specification's 2.5% per rail has not been analysed yet.

Clock tree
----------

Each clock gets its own tree after placement. ``clk`` reaches every register of the decoder, the
clock gates and the clock pins of all 13 SRAMs, and ``hclk`` reaches the AHB slave and the fabric
half of the crossings. Clock gates stay in the tree, and the branches behind them are balanced
against the rest.

The kit's Liberty limits fanout to 8 on clock nets too, so ``CTS_CLUSTER_SIZE`` is 8 and every
net of a tree drives at most 8 pins. No buffer distance is set, because the tree builder buffers
long clock wires while it builds the tree. ``CTS_ARGS`` is not used, because it would replace
the cluster size.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are sinks of the ``clk`` tree. The tree builder weighs skew against the data
paths, and it clocks the bitstream buffers and context stores ahead of the registers that capture
their read data. The read cycle gains that time, and the address path into the same macro loses
it. Both ports of a two-port SRAM share one arrival, so the write port is clocked early too. The
issue path had 0.83 ns or more at placement (see Budgets), but the write address of bitstream
buffer 0 is the path that missed sign-off in routing trial 1 below.

After repair the clock tree hook reports each SRAM clock pin against the mean arrival at its
capture registers in ``4_sram_skew.rpt``, at both corners. A port without read data (the write
port of a two-port SRAM) is reported against the registers that launch its address. The stage
warns if a bitstream buffer or context store is clocked after its capture registers at the slow
corner, and stops if it is more than 0.2 ns after them, since the repair that follows sees a
smaller lag. This check was seen to fail on a copy of the base database in which the read clock of
context store 0 passed five extra buffers (0.43 ns late).

The table gives the skew at the slow corner, SRAM clock pin less the mean of its capture
registers, from the route runs of 2026-12-20 (base at 01:28, reduced at 01:43).

=========================  ==================  ==================
read port                  base (ns)           reduced (ns)
=========================  ==================  ==================
bitstream buffers 0 to 3   -0.36 to -0.60      -0.12 to -0.71
context stores 0 to 3      -0.01 to -0.21      -0.07 to -0.18
initialization table       -0.05               -0.04
line buffers 0 to 3        -0.44 to +0.03      -0.38 to 0.00
=========================  ==================  ==================

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The stock repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``). The hook
``flow/cts.tcl`` sets ``::clock_tree_built`` and reads ``constraints/cabac.sdc`` again, so that
each port delay counts from the mean clock arrival at the registers, as in sign-off. The file's
path reaches the hook as ``CONSTRAINTS_SDC``, because the stage clears ``SDC_FILE``. The hook
then repairs setup and hold at the slow and fast corners in one pass and legalizes the placement.

The hold margin (``HOLD_SLACK_MARGIN``) is 0.1 ns at every endpoint, because the SRAM inputs need
it. From this repair through global route to the final report and the views' corner parasitics, the
flow scales wire resistance and capacitance alike, 11% above the platform's nominal values at the
slow corner and 11% below at the fast one (``WIRE_FACTORS``, ``flow/corners.tcl``). This differs
from sign-off's extraction, on which the stages of the late change and the metal change and the
grade's final stage time (Late change of release 1.1).

The scan enable tree that repair builds after global placement must survive. The hook stops if
``scan_en`` reaches its loads with no buffer or through a net with more than 8 loads. That check
was seen to fail on a copy of the base database with every scan enable moved onto the port's net.

Results
~~~~~~~

Latency, skew and slew are as the tree builder reports them. Slack is the flow's, on placement
estimates, before and after the repair. Both runs are the route runs named above.

=====================================  =============  =============
figure                                 base           reduced
=====================================  =============  =============
clk sinks                              6,272          6,272
clk tree buffers                       1,322          1,197
clk levels                             9 to 14        7 to 12
clk latency (ns)                       0.98 to 1.65   1.25 to 2.01
clk skew                               0.67 ns        0.77 ns
largest clock slew at a register       92 ps          102 ps
hclk sinks and buffers                 183, 36        183, 30
hclk skew                              9 ps           8 ps
hold buffers                           139            163
scan_en tree buffers                   1,167          1,138
setup slack, slow, before repair       -0.872 ns      -1.700 ns
setup slack, slow, after repair        0.584 ns       0.266 ns
hold slack, fast, before repair        -0.010 ns      -0.062 ns
hold slack, fast, after repair         0.100 ns       0.100 ns
=====================================  =============  =============

Most of the clk skew that the tree builder reports lies between the SRAM clock pins and the
registers, and it is meant. ``make clock-arrivals`` reads the late arrival of the rising edge at
every clock pin of the routed layouts at the slow corner (layouts of the release run, commit
1933813):

=======================  ========================  ========================
clk pins                 base (ns)                 revision (ns)
=======================  ========================  ========================
6,251 registers          2.00 to 2.45, mean 2.10   2.06 to 2.33, mean 2.19
66 clock gates           1.11 to 1.77              1.16 to 1.89
21 SRAM clock pins       1.41 to 2.49, mean 1.79   1.38 to 2.26, mean 1.86
=======================  ========================  ========================

The SRAM clock pins arrive on average 0.31 and 0.33 ns before the registers, and the bitstream
buffers and context stores up to 0.7 ns before the registers that capture their read data
(``6_sram_skew.rpt``), which the read cycle gains. That early arrival is not part of the register
skew: among the registers alone the spread is 0.45 ns in the base outline and 0.27 ns in the
revision, which is the tree's own imbalance, and sign-off's register skew figure reads close to it
(``runs/signoff.rst``). The clock gates sit higher in the tree and arrive 0.3 to 1 ns before their
registers, as gates must. The registers on port paths, which the port budgets count from, lie
within 0.14 ns of their mean at every corner.

Routing
-------

Signals route on Metal2 to Metal5, on the tracks that the floorplan lays on the cell grid. Global
routing holds back a share of each layer for detailed routing: 0.65 of Metal2, 0.5 of Metal3 and
0.15 of Metal4 and Metal5. Metal2 gets the largest share because a crowded Metal2 slows detailed
routing most, and Metal5 the smallest because it is the only layer that is free over the SRAMs.
These values are set just before global routing (``flow/global_route.tcl``), so that placement
keeps the flat 0.3 of the floorplan.

The stages run in this order:

#. Global route, then repair of slew, capacitance, setup and hold on its parasitics, as after the
   tree.
#. Antenna repair with diodes and a margin of 30% on the ratio (``flow/antenna.tcl``), since
   later rerouting can lengthen nets. The stock antenna repair is off.
#. The overflow check. Detailed routing starts only when the global router warns of no area that
   asks for more than detailed routing can fill, the incremental routes of the repair left no
   overflow, and the overflow at these adjustments stays under ``GLOBAL_ROUTE_OVERFLOW_LIMIT``
   (10,000 tracks). Both outlines left about 8,000 tracks, all but a tenth upright in the two
   narrow channels, and routed with no violation (``runs/routing.rst``).
#. Filler cells, ``sg13g2_fill_1`` to ``sg13g2_fill_8`` and no decap cells, placed before
   detailed routing (``flow/detail_route.tcl``). Release 1.0 left decap cells out on a note that
   they break rule M1.b. The trial of release 1.2 found no Metal1 violation with decap cells in
   every gap, so the note was not reproduced and its cause is unknown (Spare cells of release
   1.2). The fill setting is kept as it was so that release 1.0 rebuilds byte for byte, and
   release 1.2 places decap cells in a stage of its own.
#. Detailed routing on 8 threads, which also cures antenna violations.
#. Repair on the routed and extracted design (``flow/route.tcl``): fillers out, setup to a margin
   of 0.7 ns and hold to the 0.1 ns of the tree stage with incremental routing, fillers in again. The margin covers
   the gap between the nominal extraction and sign-off's maximum-RC corner, where the worst paths
   read 0.4 to 0.6 ns slower.
#. The final report (``flow/final.tcl``). The routed layout is extracted at nominal values, and
   copies of the extraction scaled by the corner factors above are read for the slow and fast
   corners. The report gives setup and hold at both corners, SRAM skew and clock skew.
#. The final DEF, which sign-off reads, and the GDS, merged with the SRAM and cell layouts.

The final DEF is written without the routing obstructions of the keep-out. The routes respect
them, but a reader of the DEF alone does not see them.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the hand-off views of the final layout into ``build/flow/views/VARIANT``;
the integration notes list them. Each timing model is written by OpenROAD, sign-off's timer, in a
session that holds only its own corner, because a session with both corners puts the slow
clock-to-output into the fast model, and from a copy of the final SDC without
``set_driving_cell``, whose delay would otherwise enter every arc. The writer leaves the
constraints' derates out of setup and hold and keeps only the latest clock-to-output, so
``flow/views.tcl`` measures setup and hold again with the derates on, moves each clock-to-output
table to flat timing at the constraints' load and adds an earlier copy of it for hold.

The abstract that the router writes blocks every layer over the whole die, so
``flow/views_lef.tcl`` replaces its obstructions with Metal1 to Metal5 outside the keep-out, and
``flow/views_lef_check.tcl`` holds the result to the final DEF before it is handed off. The views
are made from the final files of the variant's results alone, so ``make views`` and ``make
check-views`` serve any variant laid out in that folder.

Results
~~~~~~~

Both outlines of the release run (``make signoff`` on a clean clone of commit 1933813,
``runs/signoff.rst``):

=========================================  ======================  ======================
figure                                     base                    revision
=========================================  ======================  ======================
overflow at the end of global route        7,600 tracks            8,034 tracks
worst area, share of what detailed         111%                    110%
routing can fill
router violations after detailed routing   0                       0
detailed routing time, 8 threads           1 min 37 s              1 min 17 s
setup slack, slow, flow's final report     +0.326 ns               +0.154 ns
setup slack, slow, sign-off                +0.054 ns               +0.149 ns
hold slack, fast, flow's final report      +0.095 ns               +0.090 ns
hold slack, fast, sign-off                 +0.089 ns               +0.108 ns
signal wire length                         3,634,840 um            3,460,587 um
=========================================  ======================  ======================

The routing trials before the channel blockages, and how the gate came to be, are in
``runs/routing.rst``.

Late change of release 1.1
--------------------------

The tapeout outline is the revision's routed layout of release 1.0 with one functional change
(Interface document, Core registers), made on that layout by ``flow/eco.tcl`` so that the frozen
RTL, netlist and scripts of release 1.0 still rebuild both outlines unchanged. The change adds 34
gates and two registers. The undefined-value compare and its holding register sit in the east,
beside the AHB slave's address registers and the input buffers of ``ahb_hwdata``, the core half's
register beside the crossing's data registers, and the error term beside ``response_error``.

Every cell of the revision keeps its place: the cells are locked while the detailed placer finds
sites for the new ones, and fill is taken out and put back around them. Only the nets whose pins
changed lose their wires and are routed again, globally in one incremental session and then in
detail. Each new register joins a chain after the nearest register of its own half that drives a
scan input directly, and takes the clock leaf of the nearest register of its clock whose leaf has
room under the fanout limit of 8 (``clkbuf_leaf_17_hclk``, the leaf of ``hold_write``, already
drove 8).

The stage times and repairs on wires extracted as sign-off extracts them: OpenROAD's extractor on
the final DEF with the kit's rules, and a copy for each corner with 12% more capacitance (slow) and
12% less (fast), timed one mode and corner at a time with that corner's libraries alone. The
flow's own repair after routing judges setup on one nominal extraction with a 0.7 ns margin; the
stage does not use it. Its targets are the revision's sign-off figures of release 1.0 less 10 ps.
The run record "ECO of release 1.1" has the steps, the figures and the comparison with sign-off.

Spare cells of release 1.2
--------------------------

Release 1.2 adds spare cells and decap cells to release 1.1's routed layout (``flow/spares.tcl``),
so that a change after the base layers are on masks can be made in metal alone. The spares serve
no function and add nothing to the size: the cell figures count them apart. Every cell of release
1.1 keeps its place and every functional net its wiring.

A group holds the cells that a small decode-and-register change needs. Release 1.1's change used
36 cells: 15 gates of three and four inputs, 11 of two, an xor, an and-or, two muxes and two scan
registers with reset. Wide gates are built from two-input ones in a metal-only change, so a group
holds two ``nand2_1``, two ``nor2_1``, an ``a21oi_1``, an ``xor2_1``, a ``mux2_1``, an ``inv_2``
and a ``buf_2`` as drivers, and one ``sdfrbpq_1``, the scan register with reset that the design
uses. Every input is tied through the group's own tie cells: NAND and and-or inputs and the
register's reset high, all others low, the register's clock, scan input and scan enable
included, so that the clock tree is unchanged. The library's fanout limit of 8 gives one tie-high
cell for 8 inputs and two tie-low cells for 15, so a group has 13 cells. Instances are named
``spare_NN_KIND`` and their tie nets ``spare_NN_high_N`` and ``spare_NN_low_N``.

The spacing follows from the wire that a metal-only change adds. A register output routed to a
spare and back gains about twice the distance in wire, at 0.17 fF/um. At the slow corner a
register's Q output (``sdfrbpq_1``) slows by 4.4 ps/fF and the weakest spare (``nor2_1``,
``a21oi_1``, ``xor2_1``) by 9.1 ps/fF, so a distance of 200 um costs about 0.47 ns, less than a
tenth of the clk period, and the wire's own resistance adds under 10 ps. Every register of the
register block, the crossing, the AHB-Lite slave, the rotation control and the sequencer's control
state (1,053 registers) must lie within 200 um (Manhattan) of a spare of each kind. Groups are
planned on those registers at 120 um, which leaves room for the group's spread and a shifted spot,
and on all other registers at 200 um. The stage places a group on a register, legalises it with
every other cell locked, and keeps it only if no cell went further than 40 um; otherwise it tries
spots further out. The strips between the memories take no cells in this layout, so nine planned
groups of other registers were dropped there.

================================  =============================
spare groups                      50 (24 control, 26 other)
spare and tie cells               650 (500 spares, 150 tie cells)
share of the placed cells         1.4% of 45,755
worst distance, control register  186.7 um (bound 200 um)
================================  =============================

Decap cells fill every gap of four sites or more after the spares are placed and before their tie
nets are routed, and the gaps that remain take plain fill as before. The flow of release 1.0 kept
the kit's decap cells out of its fill on a note that they break rule M1.b, which no run had
shown. A trial (``make decap-trial``) put decap cells into every gap of release 1.1's routed
layout and ran the kit's Metal1 rules on its GDS in deep mode, and found no violation of M1.b or
of any other Metal1 rule (run record "Spare cells and decap cells of release 1.2"). The M1.b
failure was therefore not reproduced, and its cause is unknown. A run of the same rules in flat
mode was stopped by its time-out and gave no result. The flow's fill setting stays as it was, so
that release 1.0 rebuilds byte for byte, and decap cells enter the layout only in this stage,
where sign-off's DRC of the final GDS checks them with the whole deck. Their capacitance between
VDD and VSS, from the kit's transistor models at 1.2 V and the typical corner, is 17.9 fF for
``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8``. All decap cells sit between VDD and VSS,
the one supply pair of the standard cells:

=======================  =======  =========
cell                     count    total
=======================  =======  =========
``sg13g2_decap_8``       27,231   966 pF
``sg13g2_decap_4``       5,038    90 pF
all                      32,269   1.056 nF
=======================  =======  =========

By a 4 by 3 grid of the core (pF, west to east), most of it lies in the east half, where the logic
is:

==========  =======  =======  =======  =======
row         west                        east
==========  =======  =======  =======  =======
north       71.1     59.6     105.2    117.6
middle      84.8     76.3     111.6    113.9
south       55.0     79.1     111.6    70.1
==========  =======  =======  =======  =======

The run record "Spare cells and decap cells of release 1.2" has the plan, the trial and the
figures.

Metal change of release 1.3
---------------------------

Release 1.3 makes the crossing fix of design review E-8 and the tapeout outline's new ``ID`` in
metal and via shapes alone, on release 1.2's routed layout (``flow/metal.tcl``). It uses 11 of
the 500 spares: three registers, an inverter, a buffer and a mux from the groups at the crossing
(``spare_18``, ``spare_15``, ``spare_00``) and two NOR, a NAND, the XOR and the mux of the group
west of the AHB slave's read data (``spare_07``). The script takes each spare off its tie nets,
connects it to functional nets that it finds by name or by the register they drive, and routes
only the nets whose pins changed. A tie net that loses every load takes an input of a free spare
of its group, so that no tie cell is left unconnected.

A new register takes its clock, reset and scan enable from the nearest net of the same tree as the
register beside it that has fewer than eight loads, the library's fanout limit, and its clock only
from a leaf that comes straight from the clock port, never from behind a clock gate. Both
synchronizer stages hang on the leaf of the link synchronizer (8 sinks after the change). Every
hclk leaf near the crossing already drives eight registers, so ``unarmed`` is clocked through the
group's spare buffer, which becomes a leaf of its own on the net that feeds the armed
synchronizer's leaf buffer. Its clock arrives 10 ps before that leaf's at the slow corner. Each
new register joins a scan chain by metal: ``unarmed`` after ``u_crossing.request`` in the hclk
chain (188 registers), and the two stages after ``u_crossing.u_linked_sync.stage2`` in chain 4
(895), the first stage driving both data and scan input of the second.

The longest new connections run 130 to 160 um, from ``spare_07`` to the read-data registers and
from the address decode to ``spare_07``. By the estimate above, 200 um adds about 0.47 ns to a
path, and the read-data paths of ``hclk`` have more than 2.8 ns to spare.

Speed grade 133 MHz
-------------------

The grade is laid out anew in the tapeout part's outline, from its own netlist synthesized at 7.5 ns
(variant ``grade133``, ``flow/grade133.mk``). Its 225 signal pins are read by query from release
1.3's routed DEF, through a committed copy of that DEF's pin section (``flow/grade133_pins.def``,
written by ``scripts/pin_source.py``), and stand at the same places, on the same layers and with
the same shapes. The keep-out, the rows, the grid and its supply pins are those of the outline
revision. The scan flops are swapped in after the floorplan and stitched after the first global
placement, as in the base outline, into seven chains of 961 registers on ``clk`` and one of 188 on
``hclk``.

Floorplan
~~~~~~~~~

The loop's data flow puts the context stores and their capture strips beside the decoder and the
thread state, the bitstream buffers beside the slice-data pins, and the table beside context
initialization. The revision's macro places already do this, and the grade keeps them but for line
buffer 3, which stands 60.48 um higher (16 rows), so that the channel between it and line buffer 2
is 149.3 um wide in the final layout and opens further into the band between the context stores and the east column.
Global routing overflowed most at that channel's mouth, where line buffer 2's words meet the
sequencer.

The plan put all four line buffers beside the sequencer, in the east column. With line buffer 0
moved there, above line buffer 3, global routing overflowed by 29,122 tracks and found 8% of the
die asking for more than detailed routing can fill, at the mouths of the column's channels. The
line buffers' inputs were the worst class only while the decode stage multiplexed the sequencer's
state; with that state registered in the read stage (specification, Speed grade 133 MHz) they keep
their slack from the south-west corner, so line buffer 0 stays there. The run record of the grade
gives each attempt.

Detailed routing starts with up to 16,000 tracks of global-route overflow against the adjusted
capacity, where the revision allows 10,000. The grade's layouts left 13,350 to 13,659 tracks with
no area beyond what detailed routing can fill, and each routed with no violation.

Clock skew per SRAM port
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM port gets a designed skew on the built tree, ahead of the tree stage's repair
(``flow/grade133_skew.tcl``). Skew is the clock arrival at the port's clock pin less the mean
arrival at the registers that capture its read data or, for a write port, launch its address, at
the slow corner. A port clocked earlier than its range gets buffers in front of its clock pin; a
port clocked later moves up the tree to the input net of the buffer that drives it. The write
ports are held near zero, since their address and data come from registers at the same arrival,
and the read ports of the bitstream buffers and context stores run early on a branch of their own,
because their 6.58 and 6.38 ns accesses leave almost nothing at 7.5 ns. The line buffers, whose
read keeps about a nanosecond, stay near zero: clocked 0.2 to 0.5 ns late, their inputs needed
hold buffers, and one on an address behind a long wire cost 1.6 ns of setup at global route.

=====================================  ==============  ================================
port                                   range (ns)      after the tree's repair (ns)
=====================================  ==============  ================================
bitstream buffers, A (write)           -0.05 to +0.05  -0.07 to +0.27 (slow), -0.03 to +0.12 (fast)
bitstream buffers, B (read)            -1.00 to -0.45  -0.71 to -0.59 (slow), -0.29 to -0.22 (fast)
context stores, A (write)              -0.05 to +0.05  -0.07 to +0.07 (slow), -0.03 to +0.02 (fast)
context stores, B (read)               -1.00 to -0.20  -0.75 to -0.23 (slow), -0.33 to -0.10 (fast)
line buffers                           -0.05 to +0.05  -0.04 to +0.26 (slow), -0.02 to +0.13 (fast)
initialization table                   tree            -0.52 (slow), -0.22 (fast)
=====================================  ==============  ================================

The figures come from ``4_sram_skew.rpt`` of the grade's flow run (commit given in the run
record). Ports outside their range after the repair (bitstream buffer 0's write port and line
buffer 0) were inside it when the buffers were placed; the repair's legalization moved the clock
buffers and the leaf loads. The table's read data reaches context initialization through its
capture strip and passes at the early arrival that the tree gave it.

At sign-off the skews and both slacks of each port were measured again on sign-off's database and
extraction (``make grade133-sram-ports``, ``scripts/sram_port_slack.tcl``; the sign-off run of
commit 58391e1, whose layout equals that of the run record's attempt 6). Skew is taken as above at
each corner; the read slack is the worst path from the port's clock pin through its read data, the
input slack the worst at its address, data, enable and mask pins; setup at the slow corner, hold
at the fast one. Every read and input slack is zero or more:

=====================================  ================  ================  ============  ============
port                                   skew slow (ns)    skew fast (ns)    setup (ns)    hold (ns)
=====================================  ================  ================  ============  ============
bitstream buffers, A (write)           -0.153 to +0.029  -0.117 to -0.019  in +0.636     in +0.105
bitstream buffers, B (read)            -0.763 to -0.649  -0.305 to -0.259  read +0.240,  read +1.962,
                                                                           in +0.672     in +0.157
context stores, A (write)              -0.023 to +0.072  -0.003 to +0.041  in +1.757     in +0.136
context stores, B (read)               -0.569 to -0.201  -0.237 to -0.089  read +0.206,  read +1.955,
                                                                           in +0.990     in +0.282
line buffers                           -0.133 to +0.145  -0.099 to +0.090  read +0.422,  read +1.634,
                                                                           in +0.356     in +0.140
initialization table                   -0.562            -0.236            read +0.636,  read +1.979,
                                                                           in +1.662     in +0.116
=====================================  ================  ================  ============  ============

Each slack is the worst of the row's ports. Line buffer 0 is clocked 0.145 ns late at the slow
corner, beyond its range, and still keeps +0.356 ns at its inputs and +0.179 ns of hold; the tightest
read is context store 3's (+0.206 ns), whose port the tree left at -0.201 ns.

The context step that ``u_sequencer.candidate_ctx`` captures runs 6.3 ns of logic from the
read-stage registers, with no wire left to gain, so those 18 registers are clocked about 0.3 ns
late by buffers on their clock pins. Their loads in the select stage are a multiplexer into the
thread's ``ctx_q``.

Spares and decap cells
~~~~~~~~~~~~~~~~~~~~~~

Spare groups are placed at the end of the placement stage, ahead of the clock tree
(``flow/grade133_spares.tcl``), with release 1.2's mix, plan and bound: 65 groups of 13 cells
(845 cells; 30 over control registers, 35 on the other registers, 3 spots without room), and every
one of the 1,056 control registers within 200 um of a spare of each kind (``make
grade133-spare-distance``).
Where a group's only room lies inside a capture strip, it joins the strip's region, since the strip
admits nothing else; the rotation control between the context stores has no other free sites.

Decap cells take every gap of four sites or more in each fill step, with fill cells in the narrower
gaps (``FILL_CELLS``). The fill ahead of detailed routing lets the router see their Metal1, and
every repair after routing takes all fill out first, so no repair finds its sites taken and the
last fill after the last repair places the decap cells (design review SG-2). The routed layout
holds 24,824 ``sg13g2_decap_8`` and 4,514 ``sg13g2_decap_4``.

Repair and the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the repair after placement on, repair sizes, buffers and clones, but rebuilds no logic
(``tools/keep_logic.tcl``): a tree stage's repair that rebuilt 479 cones ended 1 ns worse once the
new cells were placed. The final stage takes OpenROAD's extraction as sign-off extracts it and
times each mode and corner on it (``flow/eco_extract.tcl``, ``flow/eco_timing.tcl``); where
functional setup at the slow corner or hold at the fast one is below +0.02 ns, it repairs on the
routed database and starts another round, up to four. The stage's rounds time on the router's own
timer, which takes the late clock arrival, with reconvergence credit, at the reference pin of an
output's hold check, where OpenROAD and sign-off take the early one: the ``se_data`` ends read
60.7 ps worse there than at sign-off, on the safe side. The final report is therefore OpenROAD's
(``make grade133-final-report``, ``flow/final_report.tcl``), on the stage's extraction, each mode and
corner in a session of its own, with sign-off's constraints of each mode; it equals sign-off's
slack on the five worst ends of each mode.

Sign-off constraints
~~~~~~~~~~~~~~~~~~~~

Sign-off reads ``constraints/cabac_133_signoff.sdc`` after the grade's constraints in the
functional mode; the flow does not. It bounds the core reset's path to the crossing's ``armed``
level and both levels of the crossing (design review G-1): rst_n to the reset synchronizer 3.0 ns
from the mean clock arrival, the synchronizer through the reset tree to ``armed`` 4.0 ns, ``armed``
and ``unarmed`` to their synchronizers 2.0 ns each. With the two level bounds in the flow, the
grade's synthesis and placement changed and the final stage diverged (run record of the grade,
attempt 7); the layout built without them meets all four at the slow corner by +0.215, +0.413,
+1.114 and +1.313 ns.

Constraints
-----------

``constraints/cabac.sdc`` is one file for every mode. Sign-off names the mode in
``SIGNOFF_MODE``, and the flow reads the file without it.

=======  ==================  ==================  ===============  ===============
mode     clk period          hclk period         scan_en          test_mode
=======  ==================  ==================  ===============  ===============
func     8.333 ns            13.333 ns           0 (case)         0 (case)
shift    40 ns               40 ns               1 (case)         1 (case)
flow     8.333 ns            13.333 ns           free             free
=======  ==================  ==================  ===============  ===============

The flow mode keeps the functional clocks and leaves the test controls free, so that placement
and repair see the functional paths and the shift paths together.

Clocks and margins
~~~~~~~~~~~~~~~~~~

Both clocks are defined on their ports in every mode. Setup uncertainty is 0.25 ns on clk and
0.4 ns on hclk, hold uncertainty 0.05 ns on both. Cell and net delays carry derates of 0.95
early and 1.05 late. Every input is driven by ``sg13g2_buf_4``, clocks included.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers of the port's clock, through the
sign-off command's procedure ``at_mean_arrival``. Before the clock tree exists that is the clock
edge itself.

=================================  =====  ==============  ==============  ==========
ports                              clock  func (ns)       shift (ns)      load (fF)
=================================  =====  ==============  ==============  ==========
s_axis inputs and outputs          clk    0 to 3.3        0 to 10         50
se_ready, se_data, se_valid        clk    0 to 2.9        0 to 10         15
ahb inputs and outputs             hclk   0 to 7.3        0 to 10         30
scan_in[6:0], scan_out[6:0]        clk    none            0 to 10         30
scan_in[7], scan_out[7]            hclk   none            0 to 10         30
hresetn                            hclk   0 to 7.3        0 to 10
rst_n                              clk    0, bounded      0, bounded
=================================  =====  ==============  ==============  ==========

In shift mode every output carries 30 fF. In functional mode the scan inputs are held low by case
analysis and the scan outputs are held low by their AND gates, so neither has a path there. In
the flow mode the scan ports get a quarter of their clock's period, as in shift, and scan_en and
test_mode a delay of 0, so that repair builds their trees.

Exceptions
~~~~~~~~~~

Every exception has its reason in the SDC right above it.

=====================================================  =============================================
exception                                              reason
=====================================================  =============================================
set_max_delay 8.333 -ignore_clock_latency, clk to      crossings are request/acknowledge handshakes
hclk and hclk to clk                                   with held data, and one core period lets the
                                                       data settle before the request is sampled
set_false_path -hold between clk and hclk              the clocks are asynchronous
set_max_delay 8.333 -ignore_clock_latency from rst_n   the core reset asserts and releases at any
                                                       time, through reset_sync or from the tester in
                                                       test_mode
set_false_path -hold from rst_n                        an asynchronous assertion has no hold relation
case analysis on scan_en, test_mode and scan_in        mode definitions, as in the mode table
=====================================================  =============================================

8.333 ns is the longest bound that the specification allows. The sign-off command's early checks
(``make early``) passed on both placed DEF files with these constraints: ``sdc``, ``constrained``
and ``exceptions`` in both modes, with the verdict SIGNOFF PARTIAL that an early run gives at
best.

Budgets
-------

The numbers below are the slow corner (1.08 V, 125 C) with the 5% late derate.

Read cycle
~~~~~~~~~~

An SRAM read launched at one edge must reach its capture registers before the next. The access
time is the macro's own at its real load, and the capture registers stand within 53 um of the
pins, so the wire between them is short.

===================================  ====================  =====================
item                                 context store (ns)    bitstream buffer (ns)
===================================  ====================  =====================
period                               8.333                 8.333
uncertainty                          0.25                  0.25
access at load, derated              6.72                  6.99
capture register setup               0.34                  0.33
left for wire and skew               1.02                  0.76
slack at placement, base             1.01                  0.58
slack at placement, reduced          0.68                  0.50
===================================  ====================  =====================

The remaining slack must cover the skew between the macro's clock pin and its capture registers
once the tree is built.

Decode cycle
~~~~~~~~~~~~

From a context capture register the thread mux, range table, subtraction, comparison,
renormalization and window shift must fit in one cycle. With the worst clock-to-output of a
capture register (0.39 ns), the worst setup (0.41 ns) and the uncertainty (0.25 ns), 7.28 ns are
left, which is 6.9 ns of logic and wire before the 5% late derate. The worst path from a context store's
capture registers had 0.94 ns of slack at placement in the base outline and 0.81 ns in the
reduced one.

Address path
~~~~~~~~~~~~

The next-context register drives the SRAM address pins in one cycle. The macro's setup is
negative, and the worst SRAM input path had 1.21 ns of slack at placement in the base outline
and 0.83 ns in the reduced one.

Size
~~~~

=====================================  =============  =============
figure (placement run)                 base           reduced
=====================================  =============  =============
synthesized cells                      32,231         32,231
placed standard cells                  40,834         41,171
placed cell area                       709,768 um2    713,968 um2
utilization at placement               46.1%          52.7%
worst setup slack, clk                 0.58 ns        0.50 ns
worst setup slack, hclk                3.25 ns        3.11 ns
=====================================  =============  =============

In both outlines the worst clk path at placement is the read of bitstream buffer 0 into its
capture registers, and the worst hclk path runs from ``ahb_haddr`` to ``ahb_hrdata``'s registers.
The architecture planned about 30,000 placed cells, and the specification allows 60,000. About
3,100 of the placed cells are tie cells for the SRAMs' constant inputs, one near each group of
pins. Synthesis found 6,434 registers and 546,730 um2 of standard cells.
