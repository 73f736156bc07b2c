Thread count from the first synthesis
=====================================

The full RTL was synthesized at three, four and five threads with the project's synthesis script,
the slow-corner libraries and ``NUM_THREADS`` overridden at elaboration (commit 872cc95, before
scan insertion). Cell counts include the SRAM macros. The four-thread netlist was then placed in
both outlines (commit 123b733), which added scan flops' area, the ``scan_en`` buffer tree, one tie
cell for every constant SRAM pin and placement repair.

=======  ======  =========  ==========  ===================  =========================
threads  macros  cells      registers   cell area (um2)      placed cells
=======  ======  =========  ==========  ===================  =========================
3        10      28,098     5,407       466,277              about 35,600 (estimate)
4        13      32,231     6,434       546,730              40,834 (base), 41,171 (reduced)
5        16      37,830     7,461       635,189              about 47,900 (estimate)
=======  ======  =========  ==========  ===================  =========================

The estimates for three and five threads scale the placed count of four threads by the
synthesized counts (placement added 27%). Of the placed cells about 3,100 are tie cells for the
SRAMs' unused BIST and mask pins, which the flow gives one tie cell each.

Three threads come nearest the planned 30,000 placed cells (about 35,600 against 40,800 at four).
Three threads leave one slot in four idle, so the block could not decode four 1080p30 channels,
and the chip needs four. The default therefore stays at four threads, at 40,800 placed cells
(the specification's ceiling is 60,000). This is open for the block owner's decision.

Cell area is the standard-cell part alone. The macros add 1,147,042 um2 at three threads,
1,479,351 um2 at four and 1,811,668 um2 at five.

Count at sign-off
-----------------

The sign-off command counts a design's cells as its logic cells, buffers and tie cells aside
(the figure ``logic_cells``), and the specification's cell limit of 60,000 is twice the planned
30,000 in that count. In the whole sign-off runs of the layouts built from commit 061f800 the
four-thread design has 30,890 logic cells (``runs/signoff.rst``), 3% above the plan. The 44,213
placed cells of the base outline are that count plus about 3,100 tie cells for the SRAMs' unused
pins and the buffers of the clock tree, the scan enable tree and timing repair. Scaled by the
synthesized counts, three threads would give about 26,900 logic cells (10% below the plan) and five
about 36,300 (21% above). Counted as the sign-off command counts, four threads come nearest the
planned 30,000, and with 13 SRAMs they are also the planned configuration. The default stays at
four threads, and the decision above is settled by this count.
