#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

# outputs of the kit's macros and clock gate cells; every other pin of theirs is an input
BOX_OUTPUTS = "A_DOUT,B_DOUT,GCLK"

PREPARE = """hierarchy -top {module}
{ties}flatten
memory -nomap
memory_map
async2sync
select -set boxes t:RM_IHPSG13_* t:sg13g2_slgcp_1 %u
select -set box_outputs @boxes %co:+[{outputs}] w:* %i
select -set box_inputs @boxes %ci w:* %i @box_outputs %d
expose -input @box_outputs
expose @box_inputs
delete @boxes
opt_clean
rename -top {name}
"""


def constant_inputs(design, module):
    inputs = set()
    ties = []
    current = None
    cell_type = None
    for line in open(design):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = words[1]
        elif words[0] == "wire" and current == "\\" + module and "input" in words:
            inputs.add(words[-1])
        elif words[0] == "cell":
            cell_type = words[1]
        elif words[0] == "end" and line.startswith("  end"):
            cell_type = None
        elif words[0] == "connect" and cell_type == "\\" + module and len(words) == 3 \
                and re.fullmatch(r"\d+'[01]+", words[2]):
            ties.append((words[1], words[2]))
    return [(port[1:], value) for port, value in ties if port in inputs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the design as Yosys reads it (RTLIL)")
    parser.add_argument("mutation", help="the mutate command of the draw")
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    words = shlex.split(args.mutation)
    module = words[words.index("-module") + 1]
    port = words[words.index("-port") + 1]

    # a clock pin is not modelled by the proof, which steps every register together
    if port in ("CLK", "EN_CLK"):
        open(args.record, "w").write("undecided, clock pin\n")
        print("mutant_equivalence: undecided, a clock pin is not modelled")
        return 0

    # the mutated module against its original, its inputs free but for those tied in its instance, and the boxes
    # cut out to shared inputs and compared outputs
    ties = "".join(f"cd {module}\ndelete -port w:{port}\nconnect -set {port} {value}\ncd ..\n"
                   for port, value in constant_inputs(args.design, module))
    script = (f"read_rtlil {args.design}\n{args.mutation}\n"
              + PREPARE.format(module=module, ties=ties, outputs=BOX_OUTPUTS, name="gate")
              + "design -stash gate_design\n"
              + f"read_rtlil {args.design}\n"
              + PREPARE.format(module=module, ties=ties, outputs=BOX_OUTPUTS, name="gold")
              + "design -copy-from gate_design -as gate gate\n"
              + "equiv_make gold gate equiv\nhierarchy -top equiv\nselect -assert-min 1 equiv/t:$equiv\n"
              + "equiv_simple -undef -seq 2\nequiv_induct -undef -seq 2\nequiv_status -assert\n")
    with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["yosys", "-q", "-s", handle.name], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired:
        output = ""
        status = None
    finally:
        os.unlink(handle.name)
    print(script)
    print(output[-4000:])

    if status == 0:
        verdict = "equivalent"
    elif status is None:
        verdict = f"undecided, no proof within {args.timeout} s"
    elif "unproven $equiv cells" in output:
        verdict = "unproven, an output or register differs"
    else:
        verdict = "undecided, the proof stopped"
    open(args.record, "w").write(verdict + "\n")
    print(f"mutant_equivalence: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
