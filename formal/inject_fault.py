#!/usr/bin/env python3
import pathlib
import sys

FAULTS = {
    "column_late": (
        "syntax_sequencer.v",
        "decode_mb_x <= mb_x_next_padded[read_owner * 7 +: 7];",
        "decode_mb_x <= mb_x_padded[read_owner * 7 +: 7];",
    ),
    "width_late": (
        "syntax_sequencer.v",
        "pre_width <= width_padded[read_owner * 8 +: 8];",
        "pre_width <= width_padded[pre_thread * 8 +: 8];",
    ),
}

fault, folder = sys.argv[1], pathlib.Path(sys.argv[2])
file, old, new = FAULTS[fault]
path = folder / file
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"inject_fault: FAIL ({old} found {text.count(old)} times in {path})")
path.write_text(text.replace(old, new))
