#!/usr/bin/env python3
import argparse
import filecmp
import random
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

import gen_cases
from chooser import Chooser
from engine import Decoder, Encoder
from slices import decode_slice, encode_slice, random_table
from syntax import CODE_ERROR, SLICE_B, SLICE_I, SLICE_P, TABLES, SliceParams

REPOSITORY = Path(__file__).resolve().parent.parent


def check_binarizations():
    # every bin string table must be prefix free and complete (Kraft sum exactly 1)
    problems = []
    for name, table in TABLES.items():
        strings = list(table.values())
        for first in strings:
            for second in strings:
                if first is not second and second[:len(first)] == first:
                    problems.append(f"{name}: {first} is a prefix of {second}")
        total = sum(Fraction(1, 2 ** len(bins)) for bins in strings)
        if total != 1:
            problems.append(f"{name}: Kraft sum {total}")
    return problems


def check_engine(generator, rounds):
    problems = []
    for round_index in range(rounds):
        contexts = [[generator.randint(0, 62), generator.randint(0, 1)] for _ in range(460)]
        steps = []
        for _ in range(generator.randint(1, 3000)):
            roll = generator.random()
            if roll < 0.7:
                steps.append(("regular", generator.randrange(460), generator.randint(0, 1)))
            elif roll < 0.95:
                steps.append(("bypass", None, generator.randint(0, 1)))
            elif roll < 0.99:
                steps.append(("terminate", None, 0))
            else:
                # an I_PCM sample follows a terminate bin of value 1
                steps.append(("pcm", None, generator.randint(1, 255)))
        steps.append(("terminate", None, 1))

        encoder = Encoder([list(state) for state in contexts])
        for kind, ctx, value in steps:
            if kind == "regular":
                encoder.decision(ctx, value)
            elif kind == "pcm":
                encoder.terminate(1)
                encoder.pcm_byte(value)
                encoder.restart()
            else:
                getattr(encoder, kind)(value)
        data = encoder.finish()

        decoder = Decoder(data, [list(state) for state in contexts])
        decoder.start()
        for kind, ctx, value in steps:
            if kind == "regular":
                got = decoder.decision(ctx)
            elif kind == "pcm":
                if not decoder.terminate():
                    got = None
                else:
                    got = decoder.pcm_byte()
                    decoder.restart()
            else:
                got = getattr(decoder, kind)()
            if got != value:
                problems.append(f"engine round {round_index}: {kind} decoded {got}, "
                                f"encoded {value}")
                break
        else:
            if decoder.position != _stop_bit(data) + 1:
                problems.append(f"engine round {round_index}: decoder stops at bit "
                                f"{decoder.position}, stop bit at {_stop_bit(data)}")
    return problems


def _stop_bit(data):
    for position in range(8 * len(data) - 1, -1, -1):
        if (data[position >> 3] >> (7 - (position & 7))) & 1:
            return position
    return -1


def random_params(generator, slice_type, width, height):
    pic_size = width * height
    return SliceParams(
        slice_type=slice_type,
        cabac_init_idc=generator.randint(0, 2),
        slice_qp=generator.randint(0, 51),
        num_ref_idx_l0_minus1=generator.choice((0, 0, 1, 4, 15)),
        num_ref_idx_l1_minus1=generator.choice((0, 0, 1, 3, 15)),
        transform_8x8_mode=generator.randint(0, 1),
        direct_8x8_inference=generator.randint(0, 1),
        first_mb=generator.randrange(pic_size),
        width=width,
        pic_size=pic_size,
    )


def random_profile(generator):
    return {
        "skip": generator.choice((0.0, 0.3, 0.9)),
        "intra_in_inter": generator.choice((0.0, 0.1, 0.5)),
        "pcm": generator.choice((0.0, 0.03, 0.3)),
        "i_nxn": generator.random(),
        "transform_8x8": generator.random(),
        "direct16": generator.random() * 0.5,
        "partitioned": generator.random() * 0.6,
        "coded_block": generator.random(),
        "cbp_zero": generator.random() * 0.5,
        "large_level": generator.choice((0.0, 0.04, 0.5)),
        "large_mvd": generator.choice((0.0, 0.05, 0.5)),
    }


def check_slices(generator, count):
    problems = []
    for slice_type in (SLICE_I, SLICE_P, SLICE_B):
        for index in range(count):
            params = random_params(generator, slice_type, generator.randint(1, 12),
                                   generator.randint(1, 6))
            table = random_table(generator.randrange(1 << 30))
            chooser = Chooser(generator.randrange(1 << 30), random_profile(generator),
                              macroblocks=generator.randint(1, 30))
            label = f"slice type {slice_type} number {index}"
            data, encoded, encoder = encode_slice(params, table, chooser)
            decoded, decoder = decode_slice(params, table, data)
            if decoded.words != encoded.words:
                problems.append(f"{label}: decoded words differ from the encoded ones")
                continue
            if decoder.bins != encoder.bins or decoded.error:
                problems.append(f"{label}: bins {decoder.bins} against {encoder.bins}, "
                                f"error {decoded.error}")
                continue
            if decoder.position != _stop_bit(data) + 1:
                problems.append(f"{label}: decoding ends at bit {decoder.position}, "
                                f"the stop bit is at {_stop_bit(data)}")
                continue

            # a slice cut short must stop on error code 1 after a prefix of the words
            cut = generator.randrange(len(data))
            truncated, _ = decode_slice(params, table, data[:cut])
            head = truncated.words[:-1]
            if (truncated.error != 1 or truncated.words[-1] >> 56 & 0x1F != CODE_ERROR
                    or head != decoded.words[:len(head)]):
                problems.append(f"{label}: cut at byte {cut} did not stop on error code 1")
    return problems


def check_cases():
    folder = REPOSITORY / "tests" / "cases"
    if not folder.is_dir():
        return [f"{folder} is missing"]
    problems = []
    with tempfile.TemporaryDirectory() as scratch:
        for name, build in gen_cases.CASES.items():
            build().write(Path(scratch), "python3 model/gen_cases.py " + name)
            for path in sorted((Path(scratch) / name).iterdir()):
                committed = folder / name / path.name
                if not committed.is_file() or not filecmp.cmp(path, committed, shallow=False):
                    problems.append(f"tests/cases/{name}/{path.name} differs from the model")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against itself.")
    parser.add_argument("--count", type=int, default=100, help="random slices per slice type")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-cases", action="store_true",
                        help="do not regenerate and compare tests/cases")
    args = parser.parse_args()
    generator = random.Random(args.seed)

    checks = [
        ("binarization tables", check_binarizations),
        ("engine round trip", lambda: check_engine(generator, 50)),
        ("slice round trip", lambda: check_slices(generator, args.count)),
    ]
    if not args.skip_cases:
        checks.append(("committed cases", check_cases))

    failed = 0
    for name, check in checks:
        problems = check()
        print(f"{'PASS' if not problems else 'FAIL'} {name}")
        for problem in problems[:20]:
            print(f"  {problem}")
        failed += bool(problems)
    print(f"{len(checks) - failed} passed, {failed} failed")
    print("PASS" if not failed else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
