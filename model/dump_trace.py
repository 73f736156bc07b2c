#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from casefile import read_table, read_thread
from slices import decode_slice

REPOSITORY = Path(__file__).resolve().parent.parent
CODE_NAMES = {
    1: "mb_skip_flag", 2: "mb_type", 3: "sub_mb_type", 4: "transform_size_8x8_flag",
    5: "coded_block_pattern", 6: "mb_qp_delta", 7: "prev_intra4x4_pred_mode_flag",
    8: "rem_intra4x4_pred_mode", 9: "prev_intra8x8_pred_mode_flag",
    10: "rem_intra8x8_pred_mode", 11: "intra_chroma_pred_mode", 12: "ref_idx_l0",
    13: "ref_idx_l1", 14: "mvd_l0", 15: "mvd_l1", 16: "coded_block_flag",
    17: "coefficient_level", 18: "pcm_sample_luma", 19: "pcm_sample_chroma",
    20: "end_of_slice_flag", 30: "error_stop",
}


def describe_word(word):
    code = (word >> 56) & 0x1F
    index = (word >> 32) & 0xFFFFFF
    value = word & 0xFFFFFFFF
    if value & 0x80000000:
        value -= 1 << 32
    return f"word {word:016x} {CODE_NAMES.get(code, code)} index {index} value {value}"


def describe_bin(number, step):
    kind = step["kind"]
    range_before, range_after = step["range"]
    offset_before, offset_after = step["offset"]
    position = step["position"][0]
    if kind == "regular":
        before, after = step["before"], step["after"]
        head = (f"ctx {step['ctx']:3d} state {before[0]:2d}/{before[1]} -> "
                f"{after[0]:2d}/{after[1]}")
    elif kind == "terminate":
        head = "terminate          "
    elif kind == "bypass":
        head = "bypass             "
    elif kind == "pcm":
        head = "pcm byte           "
    else:
        head = "engine init        "
    label = "byte" if kind == "pcm" else "bin"
    value = "" if step["value"] is None else f"{label} {step['value']}"
    return (f"{number:7d} bit {position:7d} {head} range {range_before:3d} -> {range_after:3d} "
            f"offset {offset_before:3d} -> {offset_after:3d} {value}")


def main():
    parser = argparse.ArgumentParser(description="Print every bin of a case thread in order.")
    parser.add_argument("case", help="case name in tests/cases, or a case folder")
    parser.add_argument("thread", type=int)
    parser.add_argument("--slice", type=int, default=None, help="only this slice (from 0)")
    args = parser.parse_args()

    folder = Path(args.case)
    if not folder.is_dir():
        folder = REPOSITORY / "tests" / "cases" / args.case
    table = read_table(folder)
    records = read_thread(folder, args.thread)
    status = 0
    for number, record in enumerate(records):
        if args.slice is not None and number != args.slice:
            continue
        params = record.params
        print(f"slice {number}: slice_type {params.slice_type} first_mb {params.first_mb} "
              f"QP {params.slice_qp} cabac_init_idc {params.cabac_init_idc} "
              f"bytes {len(record.data)} flags {record.flags}")
        walker, decoder = decode_slice(params, table, record.data, args.thread,
                                       complete=not record.flags & 2, trace=True)
        next_word = 0
        for index, step in enumerate(decoder.trace):
            print(describe_bin(index, step))
            while (next_word < len(walker.words)
                   and walker.word_bins[next_word] == index + 1):
                print("        " + describe_word(walker.words[next_word]))
                next_word += 1
        for word in walker.words[next_word:]:
            print("        " + describe_word(word))
        if walker.stalled:
            print("        stalled: the window has too few bits and the slice has no tlast")
        if walker.words != record.expected or decoder.bins != record.bins:
            print(f"MISMATCH slice {number}: decoded words or bins differ from the case file")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
