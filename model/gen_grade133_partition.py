#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import cabac_tables as t
from chooser import Chooser
from gen_cases import CaseBuilder
from syntax import CODE_SUB_MB_TYPE, SLICE_B

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_NAME = "partition_b8x8_l1"
B_8X8 = 22

# Every B_8x8 macroblock below ends its sub_mb_type list on a bin of value 1 and differs between
# sub-macroblocks 2 and 3 in the use of list 1, while no ref_idx comes before ref_idx_l1 of
# sub-macroblock 2. The next syntax element after sub_mb_type[3] then depends on the list 1
# flag of quadrant 2 alone.
THREADS = [
    # num_ref_idx_l0_active_minus1, num_ref_idx_l1_active_minus1, sub_mb_type quadruples
    (0, 1, [(0, 0, 0, 2), (0, 0, 2, 4), (1, 1, 0, 8), (0, 1, 7, 10)]),
    (2, 2, [(0, 0, 0, 2), (0, 0, 0, 6), (0, 0, 0, 2)]),
    (0, 3, [(1, 4, 2, 10), (5, 0, 7, 4), (0, 1, 0, 12), (10, 5, 11, 4)]),
    (1, 1, [(0, 0, 0, 6), (0, 0, 0, 2), (0, 0, 0, 6)]),
]

# macroblock types placed between the B_8x8 macroblocks
FILLERS = [1, 12, 0, 21, 5, 30, 3]


def uses(sub_type, flag):
    return bool(t.B_SUB_PARTITIONS[sub_type][3] & flag)


def meets_condition(subs, ref_l0_minus1, ref_l1_minus1):
    if ref_l1_minus1 == 0 or t.B_SUB_MB_TYPE_BINS[subs[3]][-1] != 1:
        return False
    if uses(subs[2], t.PRED_L1) == uses(subs[3], t.PRED_L1):
        return False
    if ref_l0_minus1 > 0 and any(uses(sub, t.PRED_L0) for sub in subs):
        return False
    return not (uses(subs[0], t.PRED_L1) or uses(subs[1], t.PRED_L1))


def build():
    builder = CaseBuilder(CASE_NAME, 1331, 6, 4)
    for thread, (ref_l0, ref_l1, quadruples) in enumerate(THREADS):
        types = []
        subs = []
        for index, quadruple in enumerate(quadruples):
            if not meets_condition(quadruple, ref_l0, ref_l1):
                raise SystemExit(f"{CASE_NAME}: thread {thread} sub_mb_types {quadruple} miss the condition")
            types += [B_8X8, FILLERS[(index + thread) % len(FILLERS)]]
            subs += list(quadruple)
        chooser = Chooser(13310 + thread, macroblocks=len(types))
        chooser.forced_types = list(types)
        chooser.forced_subs = list(subs)
        params = builder.params(SLICE_B, 2 * thread,
                                num_ref_idx_l0_minus1=ref_l0,
                                num_ref_idx_l1_minus1=ref_l1,
                                transform_8x8_mode=thread % 2,
                                direct_8x8_inference=(thread >> 1) & 1)
        decoded = builder.add(thread, params, chooser)
        decoded_subs = [word & 0xFFFFFFFF for word in decoded.words if (word >> 56) & 0x1F == CODE_SUB_MB_TYPE]
        if decoded.error or decoded_subs != subs:
            raise SystemExit(f"{CASE_NAME}: thread {thread} decodes other sub_mb_types than were chosen")
    return builder


def main():
    parser = argparse.ArgumentParser(description="Write the B_8x8 list 1 partition case of the 133 MHz grade.")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "grade133_cases"),
                        help="folder that receives the case folder")
    args = parser.parse_args()
    builder = build()
    builder.write(Path(args.out), "python3 model/gen_grade133_partition.py")
    bins = [sum(case.bins for case in slices) for slices in builder.threads]
    print(f"{CASE_NAME}: bins per thread {bins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
