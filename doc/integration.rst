Integration notes
=================

These notes are for the chip team that places the block. The ports, registers and output words
are specified in the interface document, the units and clocking in the specification, and the
floorplan, grid and budgets in the physical design document.

Hand-off
--------

The base outline of release 1.0 goes into the chip trial. The tapeout outline is the revision with
the late change of release 1.1 (variant ``eco``), whose pins, outline and pin table equal the
revision's of release 1.0. Only its answer to ``COMMAND`` values other than 1 and 2 differs from
the base outline's (Interface document, Core registers): the base outline starts or aborts a thread
on some of them, the tapeout outline answers every one with ERROR. Releases 1.1 and 1.2 read the
same ``ID`` as the base outline, so firmware brought up on the base outline must write only 1 and
2 to ``COMMAND`` to run unchanged on them.

Release 1.2 is release 1.1's layout with 650 spare and tie cells (names ``spare_*``) and 32,269
decap cells added in free sites, every other cell and every functional net unchanged (variant
``spares``, Physical design, Spare cells of release 1.2). Its pins, outline, pin table and function
equal release 1.1's, and the decap cells add 1.056 nF between VDD and VSS.

Release 1.3 is the tapeout part: a metal-only revision of release 1.2's layout with two functional
changes. The crossing recovers from a core reset as the Interface document states under Resets, and
``ID`` reads 0x43414202, where the base outline and releases 1.0 to 1.2 read 0x43414201, so
firmware can tell the parts apart. Its pins, outline, pin table and placement equal release 1.2's,
and only metal and via shapes differ (variant ``metal``, Physical design, Metal change of release
1.3). The change uses 11 of the 500 spares, three registers among them, which are clocked and sit
in scan chains 4 and 7 (Scan and test). The other 489 keep their inputs tied, the registers among
them with their clocks tied low and in no chain, and a later metal-only change finds them by name.
The release 1.3 views are the ones for tapeout.

In every layout that the present commit builds, five SRAMs stand 1.89 um higher than in the
layouts of the tagged releases: the upper bitstream buffer and context store of each tier and line
buffer 2, which the route stage's last step moves apart from the SRAM below them, since the kit's
SRAM layouts break NW.b and M2.b where two of them meet back to back, and sign-off asks 1.8 um
between them (NW.b1) (Physical design, SRAM
spacing). Pins, outline, placement, clock tree and every cell stay as they were (the final
netlists of the five layouts equal those built at commit 2a24de6 byte for byte); the nets on the
moved SRAMs' pins are routed again. Take the views of the present commit's build, not those of a
tagged release's commit. Figures below that name the release run come from the layouts before
the move and were not measured again on the present ones.

``make views variant=VARIANT`` (``base``, ``reduced``, ``eco``, ``spares`` or ``metal``) writes the
views of each outline from its routed layout into ``build/flow/views/VARIANT``. The two outlines
share every west, east and south pin position and differ only in the y of the north pins.

==============================  ==============================================================
file                            contents and use
==============================  ==============================================================
``cabac_top.gds``               final layout with the SRAM and cell layouts merged in
``cabac_top.lef``               abstract for placement and routing, read after the technology
                                LEF
``cabac_top_slow.lib``          timing model at 1.08 V and 125 C
``cabac_top_fast.lib``          timing model at 1.32 V and -40 C
``cabac_top.v``                 netlist for flat timing, antenna diodes included and fill
                                cells left out
``cabac_top_slow.spef``         parasitics for the slow corner
``cabac_top_fast.spef``         parasitics for the fast corner
``cabac_top.spef``              parasitics at nominal wire values
``cabac_top_func_slow.sdc``     constraints of functional mode, slow corner
``cabac_top_func_fast.sdc``     constraints of functional mode, fast corner
``cabac_top_shift_slow.sdc``    constraints of scan shift mode, slow corner
``cabac_top_shift_fast.sdc``    constraints of scan shift mode, fast corner
``cabac_top_pins.csv``          pin order
==============================  ==============================================================

The abstract has one pin for each port, with the layout's own shape, and the supply pins ``VDD``
and ``VSS`` as the TopMetal1 straps. Metal1 to Metal5 are obstructed over the whole die except
the keep-out square. TopMetal1 carries only the supply pins, and TopMetal2 is not named, so the
chip's TopMetal2 grid lands on the straps from above. The pins carry the antenna areas of the
block's side of their nets.

The timing models describe the block from its clock ports. An input has one setup and one hold
value for each rising and falling input edge against the clock that captures it. An output has a
clock-to-output table against the load, with a second, earlier table that sets the output's
earliest change. Each clock port also carries the tree's least and greatest latency as
``min_clock_tree_path`` and ``max_clock_tree_path``. The models are written from the layout's own
constraints, with ``scan_en`` and ``test_mode`` free, so they hold the functional and the scan
paths together. The block's 5% derates are already inside the setup and hold values.
Clock-to-output is nominal and takes the chip's cell derates, and the clock tree paths are nominal.
The ``scan_en`` paths to the scan outputs have a latest table only.

The setup and hold values hold for an ideal edge at the input and at the clock port, and the
clock-to-output tables meet flat timing exactly at the constraints' loads. The chip's input
transitions do not move the setup and hold values. On the ECO's slow corner the tables that the
router used to write moved hold at ``ahb_haddr[15]`` down by 49 ps and setup up by 54 ps between an
ideal edge and a 0.097 ns transition, so input transitions at the pins must be kept short, or
setup at the block's inputs read with that margin. Neither model carries a driving cell.

The constraints are the block's SDC as sign-off reads it in each mode, written out flat at each
corner from the routed layout and its parasitics, and are read with the netlist and the parasitics
of the same corner. Each port delay counts from a register clock pin inside the block
(``-reference_pin``), chosen at each corner as the one nearest the mean clock arrival. In the base
outline the functional and shift files of one corner share their reference pins, and the two
corners differ. The reference pins are chosen by the router's timer, and sign-off chooses its own
from a fresh extraction, so it can take another register near the same mean. The files need no
script of the sign-off command.

The pin order lists every signal port with its edge, its place along that edge counted from 1
(west and east upward, south and north left to right), its layer and the centre of its pin in um.

The models of both outlines and of the ECO were compared with flat timing of their routed layouts
(run record "Timing model check", Models written by OpenROAD). Setup, hold, clock-to-output and
insertion delay agree within 0.1 ps at both corners.

Clocks and resets
-----------------

=========  ===========  ======================================================================
input      frequency    notes
=========  ===========  ======================================================================
clk        120 MHz      every decoding register and the 13 SRAMs; 25 MHz in scan shift
hclk       75 MHz       the AHB-Lite slave and the fabric half of the crossing; asynchronous
                        to clk; 25 MHz in scan shift
rst_n      none         asserted asynchronously, released inside the block through two clk flops
hresetn    none         asserted asynchronously, released by the fabric on an hclk edge (AHB-Lite
                        rule), with the AHB-Lite input budget of 7.3 ns
=========  ===========  ======================================================================

Either reset may be applied alone. The first edge at which each port takes a transfer after each
reset is given in the interface document. The AHB slave takes a transfer at the first hclk edge
after ``hresetn`` rises. Firmware polls ``FABRIC_STAT`` before its first core-register or table
access after either reset. After every core reset it loads the whole initialization table again
and writes 1 to ``TABLE_VALID``, because the block refuses starts until then.

In the tapeout outline from release 1.3 a core register or table access that ends with ERROR at a
core reset was performed before the reset or not at all, for a pulse of any length. In the base
outline and in releases 1.1 and 1.2 a write answered with ERROR after a short core reset pulse can
have been performed after it (design review, E-8), so firmware for those parts writes its core
registers again after every core reset.

The DMA keeps the room-flag rule of the interface document: one burst of at most 16 words for
each sample of a high flag, with ``s_axis_tlast`` only on the burst's last word. A DMA that keeps
it never sees ``s_axis_tready`` fall, even while a thread is idle or stopped.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip's trees drive ``clk`` and ``hclk`` at the block's south edge. Inside the block each has
its own tree. The table gives the nominal latency from each clock port to the block's clock pins,
as the timing models carry it (``min_clock_tree_path`` and ``max_clock_tree_path`` at the
smallest input transition), from the layouts of the release run. The earliest ``clk`` pins are
the clock gates and the SRAM clock pins, which the tree clocks ahead of the registers on purpose;
the registers lie near the top of each range. The registers on port paths, which the port budgets
count from, lie within 0.14 ns (base) and 0.12 ns (revision) of their mean arrival at every corner.

==========  ======  ======================  ======================
outline     corner  clk (ns)                hclk (ns)
==========  ======  ======================  ======================
base        slow    1.24 to 2.27            0.82 to 0.83
base        fast    0.51 to 0.92            0.37
revision    slow    1.21 to 2.11            0.74 to 0.76
revision    fast    0.50 to 0.87            0.32 to 0.33
==========  ======  ======================  ======================

A chip tree balanced to the models sees the block's registers at these latencies. Sign-off times
the block with 5% derates on the tree as well, which the models leave to the chip.

Scan and test
-------------

Both outlines have the same chains, because the revision keeps the base outline's scan-inserted
netlist. Scan is full scan with muxed flip-flops in eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]``
on clk and ``scan_in[7]`` to ``scan_out[7]`` on hclk, 893 flops each on clk and 186 on hclk. The
change of release 1.1 adds one register to chain 1 (894 flops) and one to chain 7 (187), and that
of release 1.3 two to chain 4 (895) and one to chain 7 (188). Release 1.3 therefore has 893 flops
on chains 0, 2, 3, 5 and 6, 894 on chain 1, 895 on chain 4 and 188 on chain 7.
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz from the tester.
``test_mode`` bypasses the reset synchronizers, so the reset pins control the registers directly.
Each ``scan_out`` is gated with ``scan_en`` and stays low in functional operation. The SRAMs are in
no chain, and their BIST ports are tied off inside the block.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, at the slow corner with 5%
on-chip variation. Drivers and loads are those the block was closed against.

==================  ========  ==========  ============  =============  ===============
ports               clock     edge        budget (ns)   driver         load (fF)
==================  ========  ==========  ============  =============  ===============
``s_axis_*``        clk       west        3.3           sg13g2_buf_4   50
``se_*``            clk       north       2.9           sg13g2_buf_4   15
``ahb_*``           hclk      east        7.3           sg13g2_buf_4   30
scan ports          clk/hclk  south       10.0, shift   sg13g2_buf_4   30
==================  ========  ==========  ============  =============  ===============

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, which the chip's TopMetal2 grid
must join along their length. TopMetal2 is not used inside the block.

The static drop limit of 2.5% of the supply per rail runs from the chip's bumps to every cell, so
the block and the chip grid above it share it, because their drops add. Sign-off measured the
block's own drop from its TopMetal1 straps, with every strap held at the supply, at 0.112% in the
base outline and 0.115% in the revision on the workload (``runs/signoff.rst``). The block takes
0.5% of the budget, over four times its measured drop, and leaves 2.0% per rail to the chip grid
from the bumps to the straps. The block draws 33 mW on the workload, about 28 mA at 1.2 V,
spread over its 30 VDD and 29 VSS straps.

Keep-out
--------

The 180 um square at the block's south-west corner is free on every layer for the chip's
temperature and process monitor. Nothing of the block, supply straps included, lies in it.

Outlines
--------

The revision gives the north block a strip of 83.16 um along the whole north edge: its die is
2,211.84 x 1,301.16 um against the base outline's 2,211.84 x 1,384.32 um. Both dies start at the
same south-west corner. The macros and every west, east and south pin stand at the same
coordinates in both, and the north pins keep their order and x and move down with the edge
(``cabac_top_pins.csv`` of each outline). The two pin tables of the release run differ in the y
of the 66 north pins alone. The revision is built from the base outline's
scan-inserted netlist unchanged, so both outlines have the same registers, the same scan chains
and the same ports; their clock trees, repair buffers and routing are their own.


133 MHz grade
-------------

Release 2.0 is the 133 MHz speed grade for the faster model of the recorder. It takes the tapeout
part's slot unchanged: the same outline (2,211.84 x 1,301.16 um), the 225 signal pins at the same
coordinates on the same layers, the same keep-out, the same TopMetal1 supply straps, and the same
function and registers, ``ID`` 0x43414202 included, so firmware cannot tell the two parts apart by
``ID`` and needs none of its own. Its hand-off views come from ``make views variant=grade133``.

The chip must clock ``clk`` at 7.5 ns (133.3 MHz), with the same 0.25 ns setup and 0.05 ns hold
uncertainty, ``hclk`` at 75 MHz as before, and scan shift at 25 MHz. The port budgets stand (3.3,
2.9 and 7.3 ns from the mean clock arrival at the registers). Its own clock tree gives these
latencies from each clock port to the block's clock pins (timing models of the grade's layout):

=======  ======================  ======================
corner   clk (ns)                hclk (ns)
=======  ======================  ======================
slow     1.23 to 2.27            0.69 to 0.70
fast     0.51 to 0.95            0.30
=======  ======================  ======================

The SRAMs' clock pins are not at the registers' arrival by design (physical design document,
Speed grade 133 MHz): the read ports of the bitstream buffers and context stores run up to 0.75 ns
ahead, which the models carry. A chip tree balanced to the tapeout part's models must be balanced
again to these.

After a core reset the first core access answered OKAY comes at the ``hclk`` edges that the
Interface document gives for the grade, which differ from the tapeout part's.
