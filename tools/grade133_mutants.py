#!/usr/bin/env python3
# exit 0 when the bars are met, 1 when they are missed, 2 when the check cannot run

import argparse
import concurrent.futures
import csv
import json
import os
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", f"RM_IHPSG13_{macro}.v") for macro in
          ("2P_512x32_c2_bm_bist", "2P_512x16_c2_bm_bist", "1P_256x64_c2_bm_bist", "1P_512x64_c2_bm_bist",
           "1P_core_behavioral_bm_bist", "2P_core_behavioral_bm_bist_ideal")]
MODELS += [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]

# cheapest first, from the unmutated design's run times at 7.5 ns
ORDER = ["skip_runs", "reset_table", "p_small", "reset_fabric", "reset_pulse", "reset_core", "multislice",
         "i_small", "abort_offsets", "b_small", "unequal", "workload", "partition_b8x8_l1", "sequencer_left_mvd",
         "capture_gates", "sequencer_state", "discard_drop"]
LEFT_OUT = ["errors"]
BARS = {"all": (26, 30), "control": (14, 20)}
TIMEOUT_FACTOR = 3
TIMEOUT_FLOOR = 60


class CannotRun(Exception):
    pass


# runs written for survivors of the draw, beside the locked bench's runs, each with the mutant it was written for
SURVIVOR_RUNS = {
    "partition_b8x8_l1": {"test": "skip_runs", "case": "partition_b8x8_l1", "target": "a15"},
    "sequencer_left_mvd": {"test": "skip_runs", "case": "sequencer_left_mvd", "target": "a33"},
    "capture_gates": {"test": "p_small", "target": "c17", "check": "capture_gate_check",
                      "passes": ["CAPTURE GATE PASS"], "fails": ["CAPTURE GATE FAIL"],
                      "netlist_defines": ["DRAW_NETLIST"]},
    "sequencer_state": {"test": "p_small", "target": "c10", "check": "sequencer_state_check",
                        "passes": ["SEQUENCER STATE PASS"], "fails": ["SEQUENCER STATE FAIL"],
                        "netlist_defines": ["DRAW_NETLIST"]},
    "discard_drop": {"bench": "discard_drop_tb", "target": "c09", "passes": ["DISCARD DROP PASS"],
                     "fails": ["DISCARD DROP FAIL"], "netlist_defines": ["DRAW_NETLIST"]},
}


def bench_of(run, locked_bench, netlist=True):
    if run == "abort_offsets":
        return {"tops": ["abort_offsets_tb"], "files": [os.path.join(ROOT, "tests", "abort_offsets_tb.sv")],
                "plusargs": ["+seed=1"], "defines": [], "passes": ["ABORT OFFSETS PASS"],
                "fails": ["ABORT OFFSETS FAIL"]}
    bench = {"tops": ["cabac_tb"], "files": [locked_bench], "plusargs": [f"+test={run}"], "defines": [],
             "passes": ["BENCH PASS"], "fails": ["BENCH FAIL"]}
    survivor = SURVIVOR_RUNS.get(run)
    if survivor and "bench" in survivor:
        bench = {"tops": [survivor["bench"]], "files": [os.path.join(ROOT, "tests", f"{survivor['bench']}.sv")],
                 "plusargs": ["+seed=1"], "defines": [], "passes": survivor["passes"], "fails": survivor["fails"]}
        if netlist:
            bench["defines"] += survivor.get("netlist_defines", [])
    elif survivor:
        bench["plusargs"] = [f"+test={survivor['test']}"]
        if "case" in survivor:
            bench["plusargs"] += ["+cases=tests/grade133_cases", f"+case={survivor['case']}"]
        if "check" in survivor:
            bench["tops"].append(survivor["check"])
            bench["files"].append(os.path.join(ROOT, "tests", f"{survivor['check']}.sv"))
        bench["passes"] += survivor.get("passes", [])
        bench["fails"] += survivor.get("fails", [])
        if netlist:
            bench["defines"] += survivor.get("netlist_defines", [])
    return bench


def simulate(design, run, folder, args, timeout, netlist=True):
    bench = bench_of(run, args.locked_bench, netlist)
    top = bench["tops"][0]
    files = os.path.join(folder, f"{run}.f")
    sources = design if isinstance(design, list) else [design]
    with open(files, "w") as handle:
        handle.write("\n".join(sources + MODELS + bench["files"]) + "\n")
    log = os.path.join(folder, f"{run}.log")
    command = ["poppy", "sim", "-f", files, "--seed", "1", "--threads", "1",
               "--build-threads", str(args.build_threads), "--cache", os.path.join(folder, f"cache_{run}")]
    for name in bench["tops"]:
        command += ["--top", name]
    for name in bench["defines"]:
        command += ["-D", name]
    command += bench["plusargs"] + [f"+period_ns={args.period}"]
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.time() - start
    with open(log, "a") as handle:
        handle.write(f"run time {seconds:.1f} s, simulator exit {status}\n")
    if status is None:
        return "time-out", seconds
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    passed = (status == 0 and all(lines.count(line) == 1 for line in bench["passes"])
              and not any(fail in line for line in lines for fail in bench["fails"]))
    return ("pass" if passed else "fail"), seconds


def clean(folder):
    for name in os.listdir(folder):
        if name.startswith("cache_"):
            subprocess.run(["rm", "-rf", os.path.join(folder, name)], check=False)


def judge(row, args, limits):
    folder = os.path.join(args.out, "runs", row["mutant"])
    os.makedirs(folder, exist_ok=True)
    design = os.path.join(args.draw, row["mutant"], "design.v")
    total = 0.0
    for run in args.runs:
        result, seconds = simulate(design, run, folder, args, limits[run])
        total += seconds
        if result != "pass":
            clean(folder)
            return {"verdict": "caught", "run": run if result == "fail" else f"{run} (time-out)",
                    "seconds": f"{total:.0f}"}
    clean(folder)
    return {"verdict": "survived", "run": "", "seconds": f"{total:.0f}"}


def prove(row, args):
    record = os.path.join(args.draw, row["mutant"], "proof.txt")
    if not os.path.exists(record):
        log = os.path.join(args.draw, row["mutant"], "proof.log")
        with open(log, "w") as handle:
            subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mutant_equivalence.py"),
                            os.path.join(args.draw, "design.il"), row["command"], "--timeout", str(args.proof_seconds),
                            "--record", record], stdout=handle, stderr=subprocess.STDOUT, check=False)
    if not os.path.exists(record):
        return "undecided, no record"
    lines = open(record).read().splitlines()
    return lines[0] if lines else "undecided, no record"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/grade133/source")
    parser.add_argument("--draw", default="build/checks/mutants/draw")
    parser.add_argument("--out", default="build/checks/mutants/grade133")
    parser.add_argument("--runs", nargs="*", help="a subset of the runs, in the fixed order")
    parser.add_argument("--period", default="7.5")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANT_JOBS", "2")))
    parser.add_argument("--build-threads", type=int, default=1)
    parser.add_argument("--proof-seconds", type=int, default=300)
    args = parser.parse_args()
    for name in ("source", "draw", "out"):
        setattr(args, name, os.path.join(ROOT, getattr(args, name)))

    try:
        design = json.load(open(os.path.join(args.source, "design.json")))
        args.locked_bench = os.path.join(ROOT, design["bench"]["files"][0])
        listed = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
        known = [run for run in ORDER if run != "abort_offsets" and run not in SURVIVOR_RUNS]
        if sorted(listed) != sorted(known + LEFT_OUT):
            raise CannotRun(f"the design file's runs {listed} are not the runs of the fixed order")
        runs = args.runs or ORDER
        unknown = [run for run in runs if run not in ORDER]
        if unknown:
            raise CannotRun(f"no run named {unknown}")
        args.runs = [run for run in ORDER if run in runs]
        for path in MODELS + [args.locked_bench, os.path.join(args.draw, "draw.csv"),
                              os.path.join(args.draw, "original.v")]:
            if not os.path.isfile(path):
                raise CannotRun(f"no {path}")
        rows = list(csv.DictReader(open(os.path.join(args.draw, "draw.csv"))))
        os.makedirs(os.path.join(args.out, "runs", "original"), exist_ok=True)

        # the unmutated design passes every run, which sets each run's time limit
        limits = {}
        original = os.path.join(args.draw, "original.v")
        folder = os.path.join(args.out, "runs", "original")
        for run in args.runs:
            result, seconds = simulate(original, run, folder, args, 1800)
            print(f"original: {run} {result} in {seconds:.0f} s", flush=True)
            if result != "pass":
                raise CannotRun(f"the unmutated design does not pass {run} (log {folder}/{run}.log)")
            limits[run] = max(TIMEOUT_FACTOR * seconds, TIMEOUT_FLOOR)
        clean(folder)

        # drawn mutants first, then spares in order for each one proved equivalent
        verdicts = {}
        queue = [row for row in rows if row["role"] == "drawn"]
        spares = {group: [row for row in rows if row["group"] == group and row["role"] == "spare"]
                  for group in BARS}
        while queue:
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                futures = {pool.submit(judge, row, args, limits): row for row in queue}
                for future in concurrent.futures.as_completed(futures):
                    row = futures[future]
                    verdicts[row["mutant"]] = future.result()
                    result = verdicts[row["mutant"]]
                    print(f"{row['mutant']}: {result['verdict']} {result['run']} ({result['seconds']} s)", flush=True)
            survivors = [row for row in queue if verdicts[row["mutant"]]["verdict"] == "survived"]
            queue = []
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                proofs = dict(zip([row["mutant"] for row in survivors], pool.map(lambda row: prove(row, args), survivors)))
            for row in survivors:
                proof = proofs[row["mutant"]]
                print(f"{row['mutant']}: equivalence {proof}", flush=True)
                if proof == "equivalent":
                    verdicts[row["mutant"]]["verdict"] = "equivalent, replaced"
                    if not spares[row["group"]]:
                        raise CannotRun(f"no spare left in {row['group']} to replace {row['mutant']}")
                    queue.append(spares[row["group"]].pop(0))
                else:
                    verdicts[row["mutant"]]["proof"] = proof
    except CannotRun as error:
        print(f"mutants: FAIL, the check cannot run: {error}")
        return 2

    # table and bars
    table = []
    counts = {}
    for group, (bar, size) in BARS.items():
        judged = [row for row in rows if row["group"] == group and row["mutant"] in verdicts]
        counted = [row for row in judged if verdicts[row["mutant"]]["verdict"] != "equivalent, replaced"]
        if len(counted) != size:
            print(f"mutants: FAIL, the check cannot run: {len(counted)} mutants judged in {group}, not {size}")
            return 2
        counts[group] = sum(verdicts[row["mutant"]]["verdict"] == "caught" for row in counted)
        for row in judged:
            result = verdicts[row["mutant"]]
            table.append({"mutant": row["mutant"], "group": group, "place": f"{row['module']} {row['cell']}",
                          "source": row["source"], "change": row["change"], "verdict": result["verdict"],
                          "run": result["run"], "proof": result.get("proof", ""), "seconds": result["seconds"]})
    with open(os.path.join(args.out, "mutants.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    for row in table:
        if row["verdict"] != "caught":
            print(f"{row['mutant']} {row['verdict']}: {row['place']} {row['change']} ({row['source']})")
    met = all(counts[group] >= bar for group, (bar, _) in BARS.items())
    summary = ", ".join(f"{counts[group]} of {size} caught in {group} (bar {bar})" for group, (bar, size) in BARS.items())
    print(f"mutants: {'PASS' if met else 'FAIL'}, {summary}, runs {' '.join(args.runs)}, "
          f"table {os.path.relpath(os.path.join(args.out, 'mutants.csv'), ROOT)}")
    return 0 if met else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"mutants: FAIL, the check cannot run: {error!r}")
        sys.exit(2)
