#!/usr/bin/env python3
# usage: scripts/threads_bench.py BENCH THREADS OUT [--cases DIR] [--corrupt-thread T]
# Thread 4 decodes the stream of thread 2, with its own number in the expected words. Thread 0 would be the
# obvious choice, but a slot without a thread falls back to thread 0's values, and a mix-up of the two would
# then leave the data unchanged.

import argparse
import os
import sys


def edits(threads):
    slots = max(4, threads)
    done = (1 << threads) - 1
    thread_bits = done | (done << 8)
    workers = "".join(f"      thread_worker({t});\n" for t in range(threads))
    names = ", ".join("%0d" for _ in range(threads - 1)) + " and %0d"
    values = ", ".join(f"s[{t}]" for t in range(threads))
    missing = 0x0200 + 32 * threads
    return [
        ("  localparam int THREADS = 4;\n", f"  localparam int THREADS = {threads};\n", 1),
        ("  localparam int SLOTS = 4;\n", f"  localparam int SLOTS = {slots};\n", 1),
        ("IRQ_BITS = 32'h0001_0F0F;", f"IRQ_BITS = 32'h0001_{thread_bits:04X};", 1),
        ("  cabac_top dut (\n", "  cabac_top #(.NUM_THREADS(THREADS)) dut (\n", 1),
        ("      thread_worker(0);\n      thread_worker(1);\n      thread_worker(2);\n      thread_worker(3);\n",
         workers, 1),
        ("random_range(4, 7), KIND_BAD_TID", "random_range(THREADS, 7), KIND_BAD_TID", 1),
        ("(value & 32'h0F0F)", f"(value & 32'h{thread_bits:04X})", 4),
        ("!= 32'h000F)", f"!= 32'h{done:04X})", 1),
        ("register_write(ADDR_IRQ_STATUS, 32'h000F);", f"register_write(ADDR_IRQ_STATUS, 32'h{done:04X});", 1),
        ("16'h0274, 16'h0280, 16'h02FC,", f"16'h0274, 16'h{missing:04X}, 16'h02FC,", 1),
        ('"output FIFO phase: slices %0d, %0d, %0d and %0d again',
         f'"output FIFO phase: slices {names} again', 1),
        ("             s[0], s[1], s[2], s[3]);\n", f"             {values});\n", 1),
        ("thread_register(3, PARAM1)", "thread_register(THREADS - 1, PARAM1)", 2),
    ]


def write_bench(source, threads, path):
    text = open(source).read()
    for old, new, count in edits(threads):
        found = text.count(old)
        if found != count:
            sys.exit(f"threads_bench: FAIL ({source}: {found} of {old.strip()!r}, {count} expected)")
        text = text.replace(old, new)
    with open(path, "w") as out:
        out.write(text)


def retag(lines, source, thread, corrupt):
    words = [int(line, 16) for line in lines if line.strip()]
    position = 0
    first = True
    while words[position] != 0:
        header = words[position]
        if header >> 56 != 0x5A:
            sys.exit(f"threads_bench: FAIL ({source}: no slice record at line {position + 1})")
        data = (header >> 32) & 0xFFFF
        expected = (header >> 8) & 0xFFFFFF
        start = position + 3 + data
        for index in range(start, start + expected):
            words[index] = (words[index] & ~(7 << 61)) | (thread << 61)
            if corrupt and first:
                words[index] ^= 1
                first = False
        position = start + expected
    if corrupt and first:
        sys.exit(f"threads_bench: FAIL ({source}: no expected word to corrupt)")
    return [f"{word:016x}\n" for word in words]


def write_cases(cases, threads, out, corrupt):
    for case in sorted(os.listdir(cases)):
        folder = os.path.join(cases, case)
        if not os.path.isdir(folder):
            continue
        target = os.path.join(out, case)
        os.makedirs(target, exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(folder, "table.hex")), os.path.join(target, "table.hex"))
        for thread in range(threads):
            name = f"thread{thread}.hex"
            source = os.path.join(folder, f"thread{thread if thread < 4 else thread - 2}.hex")
            if thread < 4 and thread != corrupt:
                os.symlink(os.path.abspath(source), os.path.join(target, name))
                continue
            lines = retag(open(source).readlines(), source, thread, thread == corrupt)
            with open(os.path.join(target, name), "w") as hex_file:
                hex_file.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench")
    parser.add_argument("threads", type=int)
    parser.add_argument("out")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--corrupt-thread", type=int, default=-1)
    args = parser.parse_args()
    if not 3 <= args.threads <= 5:
        sys.exit(f"threads_bench: FAIL ({args.threads} threads, 3 to 5 supported)")

    os.makedirs(args.out, exist_ok=True)
    write_bench(args.bench, args.threads, os.path.join(args.out, "cabac_tb.sv"))
    write_cases(args.cases, args.threads, os.path.join(args.out, "cases"), args.corrupt_thread)


if __name__ == "__main__":
    main()
