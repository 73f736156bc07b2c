#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from chooser import Chooser
from gen_cases import CaseBuilder
from syntax import CODE_MB_TYPE, CODE_MVD, CODE_SUB_MB_TYPE, SLICE_P

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_NAME = "sequencer_left_mvd"
P_L0_16X16 = 0
P_L0_L0_16X8 = 1
P_L0_L0_8X16 = 2
P_8X8 = 3

# One row of a picture eight macroblocks wide. Several partitions whose upper left 4x4 block lies in
# row 1 take their left neighbour's list 0 horizontal |mvd| from 16 to 31, with a small upper
# neighbour, so that bit 4 of that stored value decides the context increment of the first mvd bin
# (clause 9.3.3.1.1.7). The neighbour is the macroblock to the left in macroblocks 1 and 4, and a
# partition of the same macroblock in macroblocks 2, 4 and 7. Random streams almost never hold such
# values, since their large mvds are spread up to 2048.
MACROBLOCKS = [
    # mb_type, sub_mb_types, list 0 (x, y) pairs in decoding order
    (P_L0_16X16, (), [(17, 0)]),
    (P_8X8, (1, 0, 0, 0), [(0, 0), (0, 0), (0, 0), (0, 0), (0, 0)]),
    (P_8X8, (0, 1, 0, 0), [(16, 0), (0, 0), (0, 0), (0, 0), (0, 0)]),
    (P_L0_16X16, (), [(31, 0)]),
    (P_8X8, (3, 0, 0, 0), [(2, 0), (0, 0), (18, 0), (0, 0), (0, 0), (0, 0), (0, 0)]),
    (P_L0_L0_8X16, (), [(0, 0), (0, 0)]),
    (P_L0_L0_16X8, (), [(20, 0), (0, 0)]),
    (P_8X8, (2, 1, 0, 0), [(0, 0), (17, 0), (0, 0), (0, 0), (0, 0), (0, 0)]),
]
WIDTH = 8
HEIGHT = 4


class MotionChooser(Chooser):
    def __init__(self, seed, motion, **options):
        super().__init__(seed, **options)
        self.motion = list(motion)

    def mvd(self, walker, list_index, component):
        if list_index != 0 or not self.motion:
            raise SystemExit(f"{CASE_NAME}: mvd request beyond the chosen list 0 values")
        return self.motion.pop(0)

    def cbp(self, walker, mb):
        # keep the residual short, so that the run stays small
        return 0 if self.random.random() < 0.5 else self.random.randint(0, 15)


def chosen_words():
    types = [mb_type for mb_type, _, _ in MACROBLOCKS]
    subs = [sub for _, quadruple, _ in MACROBLOCKS for sub in quadruple]
    motion = [value for _, _, pairs in MACROBLOCKS for pair in pairs for value in pair]
    return types, subs, motion


def build():
    builder = CaseBuilder(CASE_NAME, 1337, WIDTH, HEIGHT)
    types, subs, motion = chosen_words()
    for thread in range(4):
        chooser = MotionChooser(13370 + thread, motion, macroblocks=len(types))
        chooser.forced_types = list(types)
        chooser.forced_subs = list(subs)
        params = builder.params(SLICE_P, WIDTH * thread, transform_8x8_mode=thread % 2)
        decoded = builder.add(thread, params, chooser)

        fields = {code: [] for code in (CODE_MB_TYPE, CODE_SUB_MB_TYPE, CODE_MVD[0])}
        for word in decoded.words:
            code = (word >> 56) & 0x1F
            if code in fields:
                fields[code].append(word & 0xFFFFFFFF)
        if decoded.error or chooser.motion or (fields[CODE_MB_TYPE], fields[CODE_SUB_MB_TYPE],
                                               fields[CODE_MVD[0]]) != (types, subs, motion):
            raise SystemExit(f"{CASE_NAME}: thread {thread} decodes other types or mvds than were chosen")
    return builder


def main():
    parser = argparse.ArgumentParser(description="Write the left neighbour mvd case of the 133 MHz grade.")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "grade133_cases"),
                        help="folder that receives the case folder")
    args = parser.parse_args()
    builder = build()
    builder.write(Path(args.out), "python3 model/gen_grade133_sequencer.py")
    bins = [sum(case.bins for case in slices) for slices in builder.threads]
    print(f"{CASE_NAME}: bins per thread {bins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
