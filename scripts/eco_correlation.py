#!/usr/bin/env python3
"""Slack of the ECO stage against sign-off's, end by end.

usage: eco_correlation.py STAGE_TSV SIGNOFF_OUT [LIMIT_PS]

STAGE_TSV holds the stage's worst ends (mode, corner, check, end, slack in ns). For each mode, setup at the slow
corner and hold at the fast one, the five worst ends of the stage and the five worst of sign-off
(SIGNOFF_OUT/timing/MODE/CORNER/sta.tsv) are looked up on the other side and must agree within LIMIT_PS.
"""
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"slow": ("setup", "max"), "fast": ("hold", "min")}


def pin_name(name):
    return name.replace("\\", "")


def read_stage(path):
    ends = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"correlation: FAIL, {path}:{number} is not mode, corner, check, end, slack")
            mode, corner, check, pin, slack = fields
            ends.setdefault((mode, corner), {})[pin_name(pin)] = float(slack)
    return ends


def read_signoff(path, delay):
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            pin = pin_name(fields[5])
            slack = float(fields[4])
            ends[pin] = min(slack, ends.get(pin, slack))
    if not ends:
        sys.exit(f"correlation: FAIL, no {delay} slack in {path}")
    return ends


def worst(ends, count=5):
    return sorted(ends, key=ends.get)[:count]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    stage = read_stage(sys.argv[1])
    out = sys.argv[2]
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 20.0
    failures = 0
    print(f"{'mode':5} {'corner':6} {'check':5} {'stage ns':>9} {'sign-off ns':>11} {'diff ps':>8}  end")
    for mode in ("func", "shift"):
        for corner, (check, delay) in CHECKS.items():
            if (mode, corner) not in stage:
                print(f"FAIL {mode} {corner}: no ends from the stage")
                failures += 1
                continue
            ours = stage[(mode, corner)]
            theirs = read_signoff(f"{out}/timing/{mode}/{CORNERS[corner]}/sta.tsv", delay)
            for pin in dict.fromkeys(worst(ours) + worst(theirs)):
                if pin not in ours or pin not in theirs:
                    side = "the stage" if pin not in ours else "sign-off"
                    print(f"FAIL {mode} {corner} {check}: {pin} is not among the ends of {side}")
                    failures += 1
                    continue
                difference = (ours[pin] - theirs[pin]) * 1000
                verdict = "" if abs(difference) <= limit else "  FAIL"
                failures += bool(verdict)
                print(f"{mode:5} {corner:6} {check:5} {ours[pin]:9.4f} {theirs[pin]:11.4f} {difference:8.1f}  {pin}{verdict}")
    if failures:
        print(f"correlation: FAIL, {failures} ends differ by more than {limit:g} ps or are missing")
        return 1
    print(f"correlation: PASS, every end within {limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
