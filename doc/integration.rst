Integration notes
=================

These notes are for the chip team that places the block. The ports, registers and output words
are specified in the interface document, the units and clocking in the specification, and the
floorplan, grid and budgets in the physical design document.

Hand-off
--------

``make views variant=base`` and ``make views variant=reduced`` write the hand-off views of each
outline into ``build/flow/views/VARIANT``: the GDS, the LEF abstract, a Liberty timing model for
each corner, the netlist, the extracted parasitics and the SDC. The pin order is part of the LEF
and is given by ``flow/pins.tcl``. The two outlines share every west, east and south pin position
and differ only in the y of the north pins.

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

The DMA keeps the room-flag rule of the interface document: one burst of at most 16 words for
each sample of a high flag, with ``s_axis_tlast`` only on the burst's last word. A DMA that keeps
it never sees ``s_axis_tready`` fall, even while a thread is idle or stopped.

Scan and test
-------------

Scan is full scan with muxed flip-flops in eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]``
on clk and ``scan_in[7]`` to ``scan_out[7]`` on hclk, 893 flops each on clk and 186 on hclk.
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
must join along their length. TopMetal2 is not used inside the block. The static drop limit of
2.5% of the supply is the block's share; the chip grid's own drop comes on top.

Keep-out
--------

The 180 um square at the block's south-west corner is free on every layer for the chip's
temperature and process monitor. Nothing of the block, supply straps included, lies in it.
