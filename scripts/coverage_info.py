#!/usr/bin/env python3
"""Line and branch coverage of the RTL from an lcov info file written by verilator_coverage --write-info.

    coverage_info.py INFO RTL_DIR [BAR_PERCENT]

Counts the DA (line) and BRDA (branch) points of every source file under RTL_DIR; a line or branch point is hit
when its count is above zero, and a module's instances share their source lines, so they count as one. Prints
the totals and the files below the bar, then PASS when both totals reach the bar (default 90), else FAIL.
A file under RTL_DIR without points is listed, since it is not counted."""
import os
import sys


def read(path, rtl):
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = line[3:]
                files.setdefault(current, {"lines": {}, "branches": {}})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                hits = int(fields[1])
                lines = files[current]["lines"]
                lines[fields[0]] = max(lines.get(fields[0], 0), hits)
            elif line.startswith("BRDA:"):
                fields = line[5:].split(",")
                if len(fields) != 4:
                    sys.exit(f"coverage: FAIL, {path}:{number} is not a BRDA record")
                hits = 0 if fields[3] == "-" else int(fields[3])
                key = tuple(fields[:3])
                branches = files[current]["branches"]
                branches[key] = max(branches.get(key, 0), hits)
    return {name: data for name, data in files.items() if os.path.realpath(name).startswith(rtl + os.sep)}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    rtl = os.path.realpath(sys.argv[2])
    bar = float(sys.argv[3]) if len(sys.argv) == 4 else 90.0
    files = read(sys.argv[1], rtl)
    if not files:
        print(f"coverage: FAIL, no source file under {rtl} in {sys.argv[1]}")
        return 1
    totals = {"lines": [0, 0], "branches": [0, 0]}
    for name, data in sorted(files.items()):
        shares = []
        for kind in ("lines", "branches"):
            points = data[kind]
            hit = sum(1 for count in points.values() if count > 0)
            totals[kind][0] += hit
            totals[kind][1] += len(points)
            if points:
                shares.append(f"{kind} {hit}/{len(points)}")
        print(f"  {os.path.basename(name):24} {', '.join(shares)}")
    counted = {os.path.basename(name) for name in files}
    for name in sorted(os.listdir(rtl)):
        if name.endswith((".v", ".sv")) and name not in counted:
            print(f"  {name:24} no points (not counted)")
    results = []
    for kind in ("lines", "branches"):
        hit, total = totals[kind]
        share = 100.0 * hit / total if total else 0.0
        results.append(share >= bar and total > 0)
        print(f"coverage {kind}: {hit} of {total}, {share:.1f}% (bar {bar:g}%)")
    if all(results):
        print("coverage: PASS")
        return 0
    print("coverage: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
