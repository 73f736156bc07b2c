#!/usr/bin/env python3
# The runs written for survivors of the own mutant draw, in Poppy: on a copy's RTL they must pass, and with
# --selftest each must fail on the mutant it was written for and pass on the unmutated netlist of the draw.
# exit 0 when every run has the outcome it must have, 1 when one has not, 2 when the check cannot run

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grade133_mutants as mutants  # noqa: E402

ROOT = mutants.ROOT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/grade133/source")
    parser.add_argument("--period", default="7.5")
    parser.add_argument("--out", default="build/checks/survivors")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--draw", default="build/checks/mutants/draw")
    parser.add_argument("--build-threads", type=int, default=1)
    args = parser.parse_args()
    source = os.path.join(ROOT, args.source)
    design = json.load(open(os.path.join(source, "design.json")))
    args.locked_bench = os.path.join(ROOT, design["bench"]["files"][0])
    for path in mutants.MODELS + [args.locked_bench]:
        if not os.path.isfile(path):
            print(f"survivors: FAIL, the check cannot run: no {path}")
            return 2

    if args.selftest:
        draw = os.path.join(ROOT, args.draw)
        cases = [("original", os.path.join(draw, "original.v"), run, "pass") for run in mutants.SURVIVOR_RUNS]
        cases += [(entry["target"], os.path.join(draw, entry["target"], "design.v"), run, "fail")
                  for run, entry in mutants.SURVIVOR_RUNS.items()]
        netlist = True
    else:
        files = [os.path.join(ROOT, name) for name in design["files"]]
        cases = [(args.source, files, run, "pass") for run in mutants.SURVIVOR_RUNS]
        netlist = False
    for _, files, _, _ in cases:
        for path in files if isinstance(files, list) else [files]:
            if not os.path.isfile(path):
                print(f"survivors: FAIL, the check cannot run: no {path}")
                return 2

    failures = 0
    for name, files, run, wanted in cases:
        folder = os.path.join(ROOT, args.out, name.replace("/", "_"), f"period_{args.period}")
        os.makedirs(folder, exist_ok=True)
        result, seconds = mutants.simulate(files, run, folder, args, 1800, netlist)
        mutants.clean(folder)
        good = result == wanted
        failures += not good
        print(f"survivors: {run} on {name} at {args.period} ns: {result} in {seconds:.0f} s, "
              f"{'as it must' if good else 'WRONG, it must ' + wanted} (log {os.path.relpath(folder, ROOT)}/{run}.log)")
    print(f"survivors: {'PASS' if failures == 0 else 'FAIL'}, {len(cases) - failures} of {len(cases)} runs as they must be")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"survivors: FAIL, the check cannot run: {error!r}")
        sys.exit(2)
