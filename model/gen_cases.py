#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

from chooser import Chooser
from slices import decode_slice, encode_slice, random_table, table_words
from syntax import SLICE_B, SLICE_I, SLICE_P, SliceParams

REPOSITORY = Path(__file__).resolve().parent.parent
SLICE_TYPE_NAMES = {SLICE_P: "P", SLICE_B: "B", SLICE_I: "I"}
KEEP = {1: 0b1000, 2: 0b1100, 3: 0b1110, 4: 0b1111}

FLAG_ERROR = 1
FLAG_NO_TLAST = 2
FLAG_ABORT = 4
FLAG_RACE = 8


@dataclass
class SliceCase:
    params: SliceParams
    data: bytes
    words: list
    bins: int
    macroblocks: int
    flags: int = 0
    zero_words: int = 0
    note: str = ""
    types: set = field(default_factory=set)


class CaseBuilder:
    def __init__(self, name, seed, width, height):
        self.name = name
        self.random = random.Random(seed)
        self.table = random_table(seed)
        self.width = width
        self.height = height
        self.pic_size = width * height
        self.threads = [[], [], [], []]

    def params(self, slice_type, first_mb, **overrides):
        values = dict(
            slice_type=slice_type,
            cabac_init_idc=self.random.randint(0, 2),
            slice_qp=self.random.randint(12, 44),
            num_ref_idx_l0_minus1=self.random.choice((0, 1, 3, 5)),
            num_ref_idx_l1_minus1=self.random.choice((0, 1, 2)),
            transform_8x8_mode=self.random.randint(0, 1),
            direct_8x8_inference=self.random.randint(0, 1),
            first_mb=first_mb,
            width=self.width,
            pic_size=self.pic_size,
        )
        values.update(overrides)
        return SliceParams(**values)

    # cut "pcm" ends the data after the last I_PCM sample, a number as cut keeps that many bytes,
    # cut "tlast" sends a prefix of whole words without tlast
    def add(self, thread, params, chooser, zero_words=0, cut=None, extra_flags=0, race="column race"):
        data, encoded, encoder = encode_slice(params, self.table, chooser, thread)
        decoded, decoder = decode_slice(params, self.table, data, thread)
        if decoded.words != encoded.words or decoded.error != encoded.error:
            raise SystemExit(f"{self.name}: encoder and decoder disagree on thread {thread}")
        flags = FLAG_ERROR if decoded.error else 0
        note = ""

        if cut == "pcm":
            if encoder.pcm_end is None:
                raise SystemExit(f"{self.name}: no I_PCM macroblock to cut after")
            data = data[:encoder.pcm_end]
            decoded, decoder = decode_slice(params, self.table, data, thread)
            if decoded.error != 1:
                raise SystemExit(f"{self.name}: cut after I_PCM gave no error code 1")
            flags = FLAG_ERROR
            note = "cut after the last I_PCM sample, error code 1"
        elif isinstance(cut, int):
            data = data[:cut]
            decoded, decoder = decode_slice(params, self.table, data, thread)
            if decoded.error != 1:
                raise SystemExit(f"{self.name}: cut after {cut} bytes gave no error code 1")
            flags = FLAG_ERROR
            note = f"cut after {cut} bytes, error code 1"
        elif cut == "tlast":
            data, decoded, decoder = self._truncate(params, data, thread)
            flags = FLAG_NO_TLAST | FLAG_ABORT
            note = "sent without tlast, stalls, then aborted"
        elif decoded.error:
            note = f"error code {decoded.error}"
        if extra_flags & FLAG_RACE:
            flags |= FLAG_RACE
            note = (note + ", " if note else "") + f"held back for the {race}"

        data = data + b"\x00\x00" * zero_words
        if zero_words:
            decoded, decoder = decode_slice(params, self.table, data, thread)
        types = set(decoded.types_seen)
        self.threads[thread].append(SliceCase(params, data, decoded.words, decoder.bins,
                                              decoded.count_macroblocks, flags, zero_words,
                                              note, types))
        return decoded

    def _truncate(self, params, data, thread):
        # choose a cut where the hardware stall rule and the bare bit need agree on the words
        for words in range(len(data) // 8, 1, -1):
            prefix = data[:4 * words]
            window, window_decoder = decode_slice(params, self.table, prefix, thread,
                                                  complete=False, stall_rule="window")
            exact, _ = decode_slice(params, self.table, prefix, thread,
                                    complete=False, stall_rule="exact")
            if window.stalled and window.words == exact.words and len(window.words) > 8:
                return prefix, window, window_decoder
        raise SystemExit(f"{self.name}: no usable cut without tlast")

    # output

    def write(self, root, command):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "table.hex", "w") as handle:
            for word in table_words(self.table):
                handle.write(f"{word:016x}\n")
        for thread, slices in enumerate(self.threads):
            with open(folder / f"thread{thread}.hex", "w") as handle:
                for case in slices:
                    for word in self._record(case):
                        handle.write(f"{word:016x}\n")
                handle.write(f"{0:016x}\n")
        with open(folder / "info.txt", "w") as handle:
            handle.write(self._info(command))

    def _record(self, case):
        data = case.data
        data_words = (len(data) + 3) // 4
        last_bytes = len(data) - 4 * (data_words - 1)
        keep = KEEP[last_bytes]
        header = ((0x5A << 56) | (data_words << 32) | (len(case.words) << 8) | case.flags)
        params = case.params
        yield header
        yield (params.param0() << 32) | params.param1()
        yield (params.param2() << 32) | (case.bins << 8) | keep
        padded = data + b"\x00" * (4 * data_words - len(data))
        for index in range(data_words):
            yield int.from_bytes(padded[4 * index:4 * index + 4], "big")
        yield from case.words

    def _info(self, command):
        lines = [
            f"Case {self.name}, generated by the reference model: {command}",
            "Do not edit. Regenerate with the command above.",
            "",
            f"PicWidthInMbs {self.width}, PicSizeInMbs {self.pic_size}.",
            "The initialization table holds pseudo-random (m, n) pairs, not the standard's.",
            "After an error stop the thread needs an abort before its next slice.",
            "",
        ]
        all_types = set()
        for thread, slices in enumerate(self.threads):
            total_bins = sum(case.bins for case in slices)
            total_words = sum(len(case.words) for case in slices)
            lines.append(f"thread {thread}: {len(slices)} slices, {total_bins} bins, "
                         f"{total_words} expected words")
            for index, case in enumerate(slices):
                params = case.params
                text = (f"  slice {index}: {SLICE_TYPE_NAMES[params.slice_type]}, "
                        f"first_mb {params.first_mb}, {case.macroblocks} macroblocks, "
                        f"QP {params.slice_qp}, cabac_init_idc {params.cabac_init_idc}, "
                        f"refs {params.num_ref_idx_l0_minus1 + 1}/"
                        f"{params.num_ref_idx_l1_minus1 + 1}, "
                        f"transform_8x8_mode {params.transform_8x8_mode}, "
                        f"direct_8x8_inference {params.direct_8x8_inference}, "
                        f"{len(case.data)} bytes, {case.bins} bins, {len(case.words)} words, "
                        f"flags {case.flags}")
                if case.zero_words:
                    text += f", {case.zero_words} cabac_zero_words"
                if case.note:
                    text += f", {case.note}"
                lines.append(text)
                all_types |= case.types
        lines.append("")
        lines.append("Macroblock and sub-macroblock types seen:")
        lines.append("  " + " ".join(sorted(all_types, key=_type_key)))
        lines.append("")
        return "\n".join(lines)


def _type_key(name):
    digits = "".join(character if character.isdigit() else " " for character in name).split()
    return ("".join(character for character in name if not character.isdigit()),
            int(digits[-1]) if digits else -1)


def _spread(values, parts, index):
    return [value for position, value in enumerate(values) if position % parts == index]


# cases

def case_i_small():
    builder = CaseBuilder("i_small", 101, 5, 3)
    all_types = list(range(26)) + [0, 0]
    for thread in range(4):
        for half in range(2):
            index = 2 * thread + half
            first = 0 if half == 0 else 7
            count = 7 if half == 0 else 8
            chooser = Chooser(1000 + index, macroblocks=count)
            chooser.forced_types = _spread(all_types, 8, index)
            params = builder.params(SLICE_I, first, transform_8x8_mode=half)
            builder.add(thread, params, chooser)
    return builder


def case_inter_small(name, slice_type, seed):
    builder = CaseBuilder(name, seed, 6, 4)
    if slice_type == SLICE_P:
        all_types = [0, 1, 2, 3] + list(range(5, 31))
        partitioned, sub_count = 3, 4
    else:
        all_types = list(range(49))
        partitioned, sub_count = 22, 13
    for thread in range(4):
        for half in range(2):
            index = 2 * thread + half
            chooser = Chooser(seed * 10 + index, macroblocks=12)
            intra_nxn = 5 if slice_type == SLICE_P else 23
            chooser.forced_types = (_spread(all_types, 8, index)
                                    + [partitioned, intra_nxn, partitioned])
            subs = list(range(sub_count))
            chooser.random.shuffle(subs)
            chooser.forced_subs = subs
            params = builder.params(slice_type, 12 * half,
                                    transform_8x8_mode=1 if index % 4 else 0,
                                    direct_8x8_inference=half,
                                    num_ref_idx_l0_minus1=(0, 2, 4, 7)[thread],
                                    num_ref_idx_l1_minus1=(3, 0, 1, 2)[thread])
            builder.add(thread, params, chooser)
    return builder


def case_p_small():
    return case_inter_small("p_small", SLICE_P, 201)


def _first_bin_in_window(builder, params, data):
    # the first bin after the initialization reads no bit beyond the first nine, so that a slice of one
    # byte is stopped by the initialization overrun alone and not also by its first bin
    _, decoder = decode_slice(params, builder.table, data[:1] + bytes(8), trace=True)
    return bool(decoder.trace) and decoder.trace[0]["position"] == (9, 9)


def case_b_small():
    builder = case_inter_small("b_small", SLICE_B, 301)
    # after the slices above, on every thread: a slice of 100 skipped macroblocks in a wider picture, in
    # which every bin sends a word; a slice in columns 64 to 79 of a picture wider than 64 macroblocks; a
    # slice that passes PicSizeInMbs (error code 2); and a slice of one
    # byte whose initialization reads past its end (error code 1), chosen so that its first bin needs no
    # further bit
    for thread in range(4):
        slice_type = SLICE_P if thread % 2 == 0 else SLICE_B
        builder.add(thread, builder.params(slice_type, 0, width=20, pic_size=200),
                    Chooser(3000 + thread, {"skip": 1.0}, macroblocks=100))
        # a picture 80 macroblocks wide, in which the slice starts at column 64 of row 0, so that the
        # macroblocks in columns 64 to 79 of row 1 have their upper neighbours in the slice
        builder.add(thread, builder.params(slice_type, 64, width=80, pic_size=240),
                    Chooser(3400 + thread, {"skip": 0.8, "cbp_zero": 0.8, "coded_block": 0.3, "pcm": 0.0,
                                               "intra_in_inter": 0.0},
                            macroblocks=96))
        builder.add(thread, builder.params(slice_type, builder.pic_size - 3),
                    Chooser(3100 + thread, {"skip": 0.5}, overrun=True))
        for attempt in range(100):
            params = builder.params(slice_type, 2 * thread)
            chooser = Chooser(3200 + 100 * thread + attempt, macroblocks=2)
            data, _, _ = encode_slice(params, builder.table, chooser, thread)
            if _first_bin_in_window(builder, params, data):
                builder.add(thread, params, Chooser(3200 + 100 * thread + attempt, macroblocks=2), cut=1)
                break
        else:
            raise SystemExit(f"b_small: no one-byte slice for thread {thread}")
    # short slices that the testbench sends itself with the last word held back, for the abort race of
    # threads 0 and 2 (threads 1 and 3 have theirs in the errors case)
    for thread in (0, 2):
        builder.add(thread, builder.params(SLICE_P, 8, width=20, pic_size=200), Chooser(3500 + thread, {"skip": 1.0},
                    macroblocks=3), zero_words=4, extra_flags=FLAG_RACE, race="abort race")
    return builder


def case_multislice():
    builder = CaseBuilder("multislice", 401, 11, 9)
    builder.add(0, builder.params(SLICE_I, 0), Chooser(4000, macroblocks=70))
    short = [(SLICE_P, 70, 1, 0), (SLICE_B, 71, 2, 2), (SLICE_I, 73, 1, 1),
             (SLICE_P, 74, 3, 0), (SLICE_B, 77, 1, 3), (SLICE_P, 78, 2, 1)]
    for index, (slice_type, first, count, zero_words) in enumerate(short):
        chooser = Chooser(4100 + index, macroblocks=count)
        builder.add(0, builder.params(slice_type, first), chooser, zero_words=zero_words)
    for index in range(5):
        slice_type = (SLICE_P, SLICE_B, SLICE_I)[index % 3]
        chooser = Chooser(4200 + index, macroblocks=1 + index)
        builder.add(1, builder.params(slice_type, 10 * index), chooser, zero_words=index % 2)
    builder.add(2, builder.params(SLICE_P, 0), Chooser(4300, macroblocks=30))
    builder.add(2, builder.params(SLICE_B, 30), Chooser(4301, macroblocks=1), zero_words=4)
    return builder


def case_skip_runs():
    builder = CaseBuilder("skip_runs", 501, 20, 6)
    profile = {"skip": 0.85}
    for thread in range(4):
        for half, slice_type in enumerate((SLICE_P, SLICE_B) if thread % 2 == 0
                                          else (SLICE_B, SLICE_P)):
            chooser = Chooser(5000 + 2 * thread + half, profile, macroblocks=60)
            builder.add(thread, builder.params(slice_type, 60 * half), chooser)
    return builder


def case_errors():
    builder = CaseBuilder("errors", 601, 8, 4)
    builder.add(0, builder.params(SLICE_I, 0), Chooser(6000, macroblocks=6))
    builder.add(0, builder.params(SLICE_I, 6), Chooser(6001, macroblocks=3, pcm_cut=True),
                cut="pcm")
    builder.add(0, builder.params(SLICE_P, 10), Chooser(6002, macroblocks=5))

    builder.add(1, builder.params(SLICE_B, 0), Chooser(6100, macroblocks=6))
    builder.add(1, builder.params(SLICE_P, 28), Chooser(6101, {"skip": 0.5}, overrun=True))
    builder.add(1, builder.params(SLICE_I, 0), Chooser(6102, macroblocks=4))

    builder.add(2, builder.params(SLICE_P, 3), Chooser(6200, macroblocks=4, pcm_cut=True),
                cut="pcm")
    builder.add(2, builder.params(SLICE_B, 0), Chooser(6201, macroblocks=8))

    builder.add(3, builder.params(SLICE_P, 0), Chooser(6300, macroblocks=8))
    builder.add(3, builder.params(SLICE_B, 8), Chooser(6301, macroblocks=12), cut="tlast")

    # narrow pictures with a first_mb_in_slice of 4096 or more; in the one macroblock wide picture
    # every macroblock codes motion vector differences against the one above
    builder.add(0, builder.params(SLICE_B, 8195, width=2, pic_size=8200), Chooser(6005, macroblocks=4))
    builder.add(0, builder.params(SLICE_P, 12290, width=3, pic_size=12300),
                Chooser(6004, {"skip": 0.9}, macroblocks=6))
    builder.add(0, builder.params(SLICE_P, 12300, width=1, pic_size=12400),
                Chooser(6003, {"skip": 0.0}, macroblocks=6))

    # slices that end in cabac_zero_words, each followed by another slice
    for index in range(6):
        slice_type = (SLICE_P, SLICE_I, SLICE_B)[index % 3]
        builder.add(2, builder.params(slice_type, 4 * index), Chooser(6202 + index, macroblocks=1 + index % 3),
                    zero_words=1 + 2 * index)
    builder.add(2, builder.params(SLICE_P, 0), Chooser(6208, macroblocks=4))

    # slice pair that the testbench sends itself: an initialization overrun on thread 2 against the
    # start of thread 0
    builder.add(0, builder.params(SLICE_I, 0), Chooser(6006, macroblocks=3), extra_flags=FLAG_RACE)
    builder.add(2, builder.params(SLICE_P, 5), Chooser(6209, macroblocks=2), cut=1, extra_flags=FLAG_RACE)

    # short slices that the testbench sends itself with the last word held back, so that an abort can
    # meet the slice-end record; the zero words let decoding reach the end without that word
    builder.add(1, builder.params(SLICE_B, 12), Chooser(6103, macroblocks=2), zero_words=4,
                extra_flags=FLAG_RACE, race="abort race")
    builder.add(3, builder.params(SLICE_P, 20), Chooser(6302, {"skip": 0.0}, macroblocks=2),
                zero_words=4, extra_flags=FLAG_RACE, race="abort race")
    return builder


def case_workload():
    builder = CaseBuilder("workload", 701, 120, 68)
    setups = [
        (SLICE_P, {"skip": 0.9}),
        (SLICE_I, {}),
        (SLICE_B, {"skip": 0.3}),
        (SLICE_P, {"skip": 0.3, "intra_in_inter": 0.2}),
    ]
    for thread, (slice_type, profile) in enumerate(setups):
        total = 0
        first = 0
        index = 0
        while total < 50000:
            chooser = Chooser(7000 + 100 * thread + index, profile, macroblocks=10 ** 6,
                              bin_target=5000)
            decoded = builder.add(thread, builder.params(slice_type, first), chooser)
            total += builder.threads[thread][-1].bins
            first = decoded.address + 1
            if first >= builder.pic_size:
                first = 0
            index += 1
    return builder


CASES = {
    "i_small": case_i_small,
    "p_small": case_p_small,
    "b_small": case_b_small,
    "multislice": case_multislice,
    "skip_runs": case_skip_runs,
    "errors": case_errors,
    "workload": case_workload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the CABAC block.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"),
                        help="folder that receives one subfolder per case")
    args = parser.parse_args()
    names = args.names or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error(f"unknown case {name}")
    root = Path(args.out)
    for name in names:
        builder = CASES[name]()
        command = "python3 model/gen_cases.py " + name
        builder.write(root, command)
        bins = [sum(case.bins for case in slices) for slices in builder.threads]
        print(f"{name}: bins per thread {bins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
