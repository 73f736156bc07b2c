#!/usr/bin/env python3
"""Judges the SRAM port tables of scripts/sram_port_slack.tcl: every read slack and input slack must be zero or
more at each corner (design review SG-1), and every port must have its row at both corners.

    sram_port_check.py SLOW.tsv FAST.tsv

Prints one line a port with its skew and slacks at both corners, then PASS or FAIL."""
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"sram ports: FAIL, {path} holds no port")
    return {(row["instance"].replace("\\", ""), row["port"]): row for row in rows}


def slack(row, key, where):
    value = row[key]
    if value == "-":
        return None
    try:
        return float(value)
    except ValueError:
        sys.exit(f"sram ports: FAIL, {where}: {key} is {value!r}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow, fast = read(sys.argv[1]), read(sys.argv[2])
    if set(slow) != set(fast):
        print(f"sram ports: FAIL, the corners differ in their ports: {sorted(set(slow) ^ set(fast))}")
        return 1
    failures = 0
    print(f"{'port':58} {'kind':5} {'skew slow':>9} {'skew fast':>9} {'read setup':>10} {'input setup':>11} "
          f"{'read hold':>9} {'input hold':>10}")
    for key in sorted(slow):
        figures = []
        bad = []
        for table, corner in ((slow, "slow"), (fast, "fast")):
            row = table[key]
            for name in ("read_slack_ns", "input_slack_ns"):
                value = slack(row, name, f"{key[0]} {key[1]} {corner}")
                figures.append(value)
                if value is not None and value < 0:
                    bad.append(f"{name} {corner}")
        skews = [float(slow[key]["skew_ns"]), float(fast[key]["skew_ns"])]
        text = ["-" if value is None else f"{value:+.3f}" for value in figures]
        verdict = "  FAIL " + ", ".join(bad) if bad else ""
        failures += bool(bad)
        print(f"{key[0] + ' ' + key[1]:58} {slow[key]['kind']:5} {skews[0]:+9.3f} {skews[1]:+9.3f} {text[0]:>10} "
              f"{text[1]:>11} {text[2]:>9} {text[3]:>10}{verdict}")
    if failures:
        print(f"sram ports: FAIL, {failures} ports with a slack below zero")
        return 1
    print(f"sram ports: PASS, {len(slow)} ports, every read and input slack zero or more at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
