#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys

MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CELLS = ["sg13g2_slgcp_1"]
MODES = ("inv", "const0", "const1")

FLIP_FLOPS = "t:$dff t:$aldff t:$adff t:$sdff t:$dffe t:$adffe t:$sdffe t:$aldffe t:$dffsr %u %u %u %u %u %u %u %u"
CONTROL = (f"select -set flip_flops {FLIP_FLOPS}\n"
           "select -set control @flip_flops r:WIDTH<=8 %i r:Y_WIDTH=1 t:$mux r:WIDTH=1 %i %u %u\n")


def fail(message):
    print(f"mutant_draw: FAIL ({message})")
    sys.exit(1)


def blackbox(path, name):
    text = open(path).read()
    head = re.search(r"module\s+(%s)\s*\(([^)]*)\)\s*;" % re.escape(name), text)
    if not head:
        fail(f"no module {name} in {path}")
    body = text[head.end():text.index("endmodule", head.end())]
    declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
    ports = ", ".join(port.strip() for port in head.group(2).split(","))
    lines = "\n".join("    " + declaration for declaration in declarations)
    return f"(* blackbox *)\nmodule {name} ({ports});\n{lines}\nendmodule\n"


def strip_assertions(text):
    kept = []
    position = 0
    count = 0
    for match in re.finditer(r"\bassert\s+property\s*\(", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.index(";", index)
        kept.append(text[position:match.start()])
        kept.append("\n" * text.count("\n", match.start(), end))
        position = end + 1
        count += 1
    kept.append(text[position:])
    return "".join(kept), count


def yosys(script, folder, log):
    path = os.path.join(folder, log + ".ys")
    open(path, "w").write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, log + ".log"), "-s", path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        fail(f"yosys stopped, log {folder}/{log}.log")


def parse(line):
    words = line.split()
    if not words or words[0] != "mutate":
        fail(f"unparsed line of the draw: {line.strip()}")
    fields = {}
    index = 1
    while index < len(words):
        key = words[index].lstrip("-")
        fields.setdefault(key, []).append(words[index + 1])
        index += 2
    for key in ("mode", "module", "cell", "port", "portbit"):
        if key not in fields:
            fail(f"no {key} in the draw's line: {line.strip()}")
    return fields


def describe(fields):
    mode = fields["mode"][0]
    bit = f"{fields['port'][0]}[{fields['portbit'][0]}]"
    if mode == "inv":
        return f"{bit} inverted"
    return f"{bit} stuck at {mode[-1]}"


def source(fields):
    places = []
    for tag in fields.get("src", []):
        match = re.match(r"(.*\.s?v):(\d+)", tag)
        if match:
            places.append(f"{os.path.basename(match.group(1))}:{match.group(2)}")
    return " ".join(dict.fromkeys(places))


def command(fields):
    words = ["mutate", "-mode", fields["mode"][0], "-module", fields["module"][0], "-cell", fields["cell"][0],
             "-port", fields["port"][0], "-portbit", fields["portbit"][0]]
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a patched copy with its design.json")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--all", type=int, default=30)
    parser.add_argument("--control", type=int, default=20)
    parser.add_argument("--spares", type=int, default=10)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    design = json.load(open(os.path.join(args.source, "design.json")))
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    os.makedirs(os.path.join(args.out, "rtl"), exist_ok=True)

    # rtl without assertions, kit macros and cells as black boxes
    files = []
    total = 0
    for name in design["files"]:
        text, count = strip_assertions(open(os.path.join(root, name)).read())
        if re.search(r"\bassert\b", text):
            fail(f"an assertion of {name} is left after stripping")
        total += count
        path = os.path.join(args.out, "rtl", os.path.basename(name))
        open(path, "w").write(text)
        files.append(path)
    boxes = [blackbox(os.path.join(kit, "sg13g2_sram", "verilog", macro + ".v"), macro) for macro in MACROS]
    boxes += [blackbox(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"), cell) for cell in CELLS]
    open(os.path.join(args.out, "boxes.v"), "w").write("\n".join(boxes))
    open(os.path.join(args.out, "files.f"), "w").write("\n".join(files) + "\n")

    # the design as yosys reads it, and the two draws
    # mutate also offers a bit replaced by another bit of its port (cnot0, cnot1). Those are dropped from a list
    # three times the size, because they are neither inverted nor stuck.
    draw_all = args.all + args.spares
    draw_control = args.control + args.spares + draw_all
    yosys(f"read_verilog {args.out}/boxes.v\n"
          f"read_slang --keep-hierarchy --top {design['top']} -f {args.out}/files.f\n"
          f"hierarchy -top {design['top']}\n"
          "proc\nopt_clean\n"
          f"write_rtlil {args.out}/design.il\n"
          f"mutate -list {3 * draw_all} -seed {args.seed} -o {args.out}/draw_all.txt t:$*\n"
          + CONTROL +
          f"select -write {args.out}/control.sel @control\n"
          f"mutate -list {3 * draw_control} -seed {args.seed} -o {args.out}/draw_control.txt @control\n"
          "bwmuxmap\n"
          f"write_verilog -noattr {args.out}/original.v\n", args.out, "read")

    listed = [parse(line) for line in open(os.path.join(args.out, "draw_all.txt")) if line.strip()]
    drawn = [fields for fields in listed if fields["mode"][0] in MODES][:draw_all]
    if len(drawn) != draw_all:
        fail(f"{len(drawn)} mutants drawn over all modules, not {draw_all}")
    seen = {command(fields) for fields in drawn}
    control = []
    for line in open(os.path.join(args.out, "draw_control.txt")):
        if line.strip():
            fields = parse(line)
            if fields["mode"][0] in MODES and command(fields) not in seen:
                seen.add(command(fields))
                control.append(fields)
    if len(control) < args.control + args.spares:
        fail(f"{len(control)} control mutants apart from the others, fewer than {args.control + args.spares}")
    control = control[:args.control + args.spares]

    # one folder and one yosys run for all mutant designs
    rows = []
    script = [f"read_rtlil {args.out}/design.il", "design -save original"]
    for group, mutants, count in (("all", drawn, args.all), ("control", control, args.control)):
        for order, fields in enumerate(mutants, 1):
            number = f"{'a' if group == 'all' else 'c'}{order:02d}"
            folder = os.path.join(args.out, number)
            os.makedirs(folder, exist_ok=True)
            script += ["design -load original", command(fields), "bwmuxmap",
                       f"write_verilog -noattr {folder}/design.v"]
            rows.append({"mutant": number, "group": group, "role": "drawn" if order <= count else "spare",
                         "module": fields["module"][0], "cell": fields["cell"][0],
                         "change": describe(fields), "source": source(fields),
                         "command": command(fields)})
    yosys("\n".join(script) + "\n", args.out, "mutants")
    for row in rows:
        if not os.path.getsize(os.path.join(args.out, row["mutant"], "design.v")):
            fail(f"no design for mutant {row['mutant']}")

    with open(os.path.join(args.out, "draw.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutant_draw: seed {args.seed}, {args.all} over all modules and {args.control} in control logic, "
          f"{args.spares} spares each, {total} assertions left out, designs in {args.out}")


if __name__ == "__main__":
    main()
