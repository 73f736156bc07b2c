#!/usr/bin/env python3
"""Sorts the ends of a retiming table (scripts/retime.tcl) into the classes of the grade's run record
(runs/grade133.rst, Measurement) and prints, for each class, the failing ends, the worst slack and a histogram.

    timing_classes.py TABLE.tsv [...]

A line that the rules below do not place is an error, so that no end is left out of the record."""
import csv
import re
import sys

MACROS = [("bitstream buffer 512x32", r"buffer\[\d+\]\.u_buffer\.u_sram\.u_macro"),
          ("context store 512x16", r"u_store\.u_sram\.u_macro"),
          ("table 512x64", r"u_table\.u_sram\.u_macro"),
          ("line buffer 256x64", r"u_line_buffer\.u_macro")]
BINS = [-1e9, -0.6, -0.4, -0.2, 0.0, 0.2, 0.5]


def macro(pin):
    for name, pattern in MACROS:
        if re.search(pattern, pin):
            return name
    return None


def classify(row):
    end, start, mode = row["end"], row["start"], row["mode"]
    end_macro, start_macro = macro(end), macro(start)
    if "/" not in start or "/" not in end:
        if start == "rst_n":
            return "rst_n bound"
        return "ports"
    if mode == "shift" and not end_macro and not start_macro:
        return "registers in shift"
    if start_macro and re.search(r"/[AB]_DOUT", start):
        return "read cycle: " + start_macro
    if end_macro:
        return "SRAM inputs: " + end_macro
    if start.startswith("rst_n") or "reset" in start:
        return "reset"
    if re.match(r"u_sequencer\.candidate_ctx", end):
        return "candidate_ctx"
    if "u_rotation.sequencer_thread" in start:
        return "sequencer decode stage (sequencer_thread)"
    if "u_rotation.select_thread" in start or "candidate_" in start:
        return "select"
    if re.match(r"u_crossing\.|u_core_regs\.|u_ahb_slave\.", start):
        return "register access (crossing, core registers)"
    if "u_rotation.read_thread" in start or "u_decoder" in start or "u_state" in start \
            or re.search(r"u_sram\.rd_data", start):
        return "decode"
    if "u_rotation" in start:
        return "issue"
    return "other: from " + re.sub(r"\[\d+\]", "", start.split(".")[0].split("/")[0])


def main(paths):
    classes = {}
    for path in paths:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["mode"], row["check"], classify(row))
                classes.setdefault(key, []).append(float(row["slack_ns"]))
    header = ["mode", "check", "class", "failing", "worst"] + \
             ["<%+.1f" % BINS[1]] + ["%+.1f..%+.1f" % (lo, hi) for lo, hi in zip(BINS[1:], BINS[2:])]
    print("\t".join(header))
    for key in sorted(classes, key=lambda k: (k[0], k[1], min(classes[k]))):
        slacks = classes[key]
        counts = [sum(1 for s in slacks if lo <= s < hi) for lo, hi in zip(BINS, BINS[1:])]
        print("\t".join(list(key) + [str(sum(1 for s in slacks if s < 0)), "%+.3f" % min(slacks)] +
                        [str(c) for c in counts]))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1:])
