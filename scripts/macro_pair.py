#!/usr/bin/env python3
"""Writes a test layout of two of the kit's SRAMs whose top edges face each other, as in the floorplan's pairs.

usage: macro_pair.py LOWER UPPER GAP OUT.gds

LOWER and UPPER name the kit's SRAMs without the RM_IHPSG13_ prefix and _c2_bm_bist suffix (2P_512x16,
1P_512x64, ...). The lower one stands at the origin (R0), the upper one mirrored (MX) with its bottom edge GAP um
above the lower one's top edge, as place_macro puts them. The top cell is PAIR. The self-test of the SRAM cut-out
check (make macro-drc-selftest) runs that check on such a layout.
"""
import os
import sys

import klayout.db as db

HEIGHTS = {"2P_512x32": 219.77, "2P_512x16": 219.77, "1P_256x64": 118.78, "1P_512x64": 191.34}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.split("\n\n")[1])
    lower, upper, gap, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    for name in (lower, upper):
        if name not in HEIGHTS:
            sys.exit(f"macro_pair: unknown SRAM {name}")
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
    layout = db.Layout()
    for name in sorted({lower, upper}):
        layout.read(os.path.join(folder, f"RM_IHPSG13_{name}_c2_bm_bist.gds"))
    top = layout.create_cell("PAIR")
    first = layout.cell(f"RM_IHPSG13_{lower}_c2_bm_bist")
    second = layout.cell(f"RM_IHPSG13_{upper}_c2_bm_bist")
    top.insert(db.DCellInstArray(first.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
    # MX at y: mirrored about the x axis, then moved up by y plus the height
    top.insert(db.DCellInstArray(second.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(
        0, HEIGHTS[lower] + gap + HEIGHTS[upper]))))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)


if __name__ == "__main__":
    main()
