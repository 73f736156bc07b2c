#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from chooser import Chooser
from gen_cases import CaseBuilder
from slices import encode_slice
from syntax import SLICE_B, SLICE_I, SLICE_P

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_NAME = "discard_drop"
WIDTH = 8
HEIGHT = 4

# Every thread gets three slices: a short one that is sent whole, a slice that stops on a macroblock
# address beyond the picture after a few bytes, and a normal slice. The last two are padded with
# cabac_zero_words to a length of 8 words modulo 16, so that two trials in a row stop the thread at
# read pointers that differ in bit 3, and both keep at least the given number of padding words beyond
# the bits the decoder needs, which the testbench sends after the stop.
SLICES = [
    # whole slice type, error slice type, padded slice type
    (SLICE_I, SLICE_P, SLICE_P),
    (SLICE_P, SLICE_B, SLICE_B),
    (SLICE_B, SLICE_P, SLICE_I),
    (SLICE_P, SLICE_B, SLICE_B),
]
ERROR_PADDING_WORDS = 16
NORMAL_PADDING_WORDS = 20


def padding(length, minimum_words):
    # cabac_zero_words are two bytes each
    zero_words = 2 * minimum_words
    while ((length + 2 * zero_words + 3) // 4) % 16 != 8:
        zero_words += 1
    return zero_words


def add_padded(builder, thread, params, make_chooser, minimum_words):
    data, _, _ = encode_slice(params, builder.table, make_chooser(), thread)
    return builder.add(thread, params, make_chooser(), zero_words=padding(len(data), minimum_words))


def build():
    builder = CaseBuilder(CASE_NAME, 4242, WIDTH, HEIGHT)
    for thread, (whole_type, error_type, padded_type) in enumerate(SLICES):
        seed = 42000 + 100 * thread
        builder.add(thread, builder.params(whole_type, 8 * thread), Chooser(seed, macroblocks=2))

        params = builder.params(error_type, 2)
        decoded = add_padded(builder, thread, params,
                             lambda: Chooser(seed + 1, {"skip": 0.97}, overrun=True), ERROR_PADDING_WORDS)
        if decoded.error != 2:
            raise SystemExit(f"{CASE_NAME}: thread {thread} error slice stops with code {decoded.error}, not 2")

        params = builder.params(padded_type, 8 * thread + 1)
        decoded = add_padded(builder, thread, params, lambda: Chooser(seed + 2, macroblocks=2), NORMAL_PADDING_WORDS)
        if decoded.error:
            raise SystemExit(f"{CASE_NAME}: thread {thread} padded slice stops with code {decoded.error}")
    return builder


def main():
    parser = argparse.ArgumentParser(description="Write the discard case of the 133 MHz grade.")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "grade133_cases"),
                        help="folder that receives the case folder")
    args = parser.parse_args()
    builder = build()
    builder.write(Path(args.out), "python3 model/gen_grade133_discard.py")
    for thread, slices in enumerate(builder.threads):
        lengths = [(len(case.data) + 3) // 4 for case in slices]
        print(f"{CASE_NAME}: thread {thread} slice words {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
