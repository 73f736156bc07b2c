#!/usr/bin/env python3
"""Overflow of a global-route congestion report by direction and by 50 um square, largest first."""
import collections
import re
import sys

MARKER = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs: (.*?)\n\s*comment: .*?congestion:(\d+)\s*\n"
                    r"\s*bbox = \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: congestion_summary.py CONGESTION.rpt [SQUARES]")
    text = open(sys.argv[1]).read()
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"congestion_summary: {text.count('violation type:') - len(markers)} markers not understood")
    by_direction = collections.Counter()
    by_square = collections.Counter()
    for direction, _, overflow, x, y in markers:
        by_direction[direction] += int(overflow)
        by_square[(int(float(x) // 50) * 50, int(float(y) // 50) * 50, direction)] += int(overflow)
    print(f"{len(markers)} gcell edges over capacity, overflow "
          + ", ".join(f"{direction.lower()} {total}" for direction, total in sorted(by_direction.items())))
    print("x (um)       y (um)       direction   overflow")
    for (x, y, direction), total in by_square.most_common(count):
        print(f"{x:4d}-{x + 50:<7d} {y:4d}-{y + 50:<7d} {direction.lower():11s} {total}")


if __name__ == "__main__":
    main()
