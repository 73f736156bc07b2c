#!/usr/bin/env python3
"""SRAM budgets of the 133 MHz speed grade (Specification, Speed grade 133 MHz), looked up in the slow-corner
Liberty files of the kit, and the hold that the SRAM inputs need at the slow and the fast corner.

    sram_budget.py [--period NS] [--uncertainty NS] [--derate FACTOR] [--early-derate FACTOR]
                   [--hold-uncertainty NS] [--clock-slew NS] [--input-slew NS] [--load PF]

Slews are given in the index units of each table, and every table is interpolated bilinearly, as static timing
does. A table or arc that is not found is an error."""
import argparse
import os
import re
import sys

PDK_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
CELL_LIB = os.path.join(PLATFORM_LIB, "sg13g2_stdcell_slow_1p08V_125C.lib")
CAPTURE_CELL = "sg13g2_sdfrbpq_1"

TWO_PORT_16 = os.path.join(PDK_SRAM, "RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib")
TWO_PORT_32 = os.path.join(PDK_SRAM, "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
ONE_PORT_256 = os.path.join(PLATFORM_LIB, "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
ONE_PORT_512 = os.path.join(PLATFORM_LIB, "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")

# the kit's fast SRAM files are at -55 C and its fast cells at -40 C
FAST_SRAM = ("slow_1p08V_125C", "fast_1p32V_m55C")
FAST_CELL_LIB = os.path.join(PLATFORM_LIB, "sg13g2_stdcell_fast_1p32V_m40C.lib")

# skew of each port, SRAM clock pin less the mean arrival at the registers that capture its read data or, for a
# write port, launch its address: the flow's range at the slow corner (flow/grade133_skew.tcl; none where the port
# keeps the tree's arrival) and the earliest and latest built value at each corner after the tree's repair
# (4_sram_skew.rpt of the grade's flow run of 2026-12-21)
PORTS = [
    {"name": "context store", "path": TWO_PORT_16, "port": "B", "read": "read (n+1)", "input": "issue (n)",
     "driven": ["ADDR", "MEN", "REN"], "range": (-1.00, -0.20), "slow": (-0.75, -0.23), "fast": (-0.33, -0.10)},
    {"name": "context store", "path": TWO_PORT_16, "port": "A", "read": None, "input": "select (n+3)",
     "driven": ["ADDR", "DIN", "MEN", "WEN"], "range": (-0.05, 0.05), "slow": (-0.07, 0.07), "fast": (-0.03, 0.02)},
    {"name": "bitstream buffer", "path": TWO_PORT_32, "port": "B", "read": "window refill", "input": "window refill",
     "driven": ["ADDR", "MEN", "REN"], "range": (-1.00, -0.45), "slow": (-0.71, -0.59), "fast": (-0.29, -0.22)},
    {"name": "bitstream buffer", "path": TWO_PORT_32, "port": "A", "read": None, "input": "stream input",
     "driven": ["ADDR", "DIN", "MEN", "WEN"], "range": (-0.05, 0.05), "slow": (-0.07, 0.27), "fast": (-0.03, 0.12)},
    {"name": "line buffer", "path": ONE_PORT_256, "port": "A", "read": "neighbour reads", "input": "decode (n+2)",
     "driven": ["ADDR", "DIN", "MEN", "WEN", "REN"], "range": (-0.05, 0.05), "slow": (-0.04, 0.26),
     "fast": (-0.02, 0.13)},
    {"name": "initialization table", "path": ONE_PORT_512, "port": "A", "read": "table read", "input": "table access",
     "driven": ["ADDR", "DIN", "MEN", "WEN", "REN", "BM"], "range": None, "slow": (-0.52, -0.52),
     "fast": (-0.22, -0.22)},
]

PIN_KINDS = ["ADDR", "DIN", "MEN", "WEN", "REN", "BM"]


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or name in g.args)]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    items = tokens(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(items):
        item = items[position]
        if item == "}":
            stack.pop()
            position += 1
            continue
        name = item
        following = items[position + 1] if position + 1 < len(items) else ""
        if following == ":":
            end = position + 2
            while end < len(items) and items[end] not in (";", "}") and \
                    not (end > position + 2 and end + 1 < len(items) and items[end + 1] in (":", "(")):
                end += 1
            stack[-1].attributes[name] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1 if end < len(items) and items[end] == ";" else end
            continue
        if following != "(":
            raise SystemExit("unparsed Liberty text near %r" % " ".join(items[position:position + 8]))
        end = items.index(")", position)
        args = [a.strip('"') for a in " ".join(items[position + 2:end]).replace(" : ", ":").split(" , ") if a]
        after = items[end + 1] if end + 1 < len(items) else ""
        if after == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
            position = end + 1 if after != ";" else end + 2
    return root


def numbers(args):
    return [float(v) for a in args for v in a.replace('"', "").split(",") if v.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates[group.args[0]] if group.args and group.args[0] in templates else None
        self.variables = []
        indices = {}
        if template is not None:
            for key in ("variable_1", "variable_2"):
                if key in template.attributes:
                    self.variables.append(template.attributes[key])
            for key in ("index_1", "index_2"):
                if key in template.attributes:
                    indices[key] = numbers(template.attributes[key][0])
        for key in ("index_1", "index_2"):
            if key in group.attributes:
                indices[key] = numbers(group.attributes[key][0])
        self.index = [indices[k] for k in ("index_1", "index_2") if k in indices]
        values = numbers(group.attributes["values"][0])
        if len(self.index) == 2:
            width = len(self.index[1])
            self.values = [values[i * width:(i + 1) * width] for i in range(len(self.index[0]))]
        else:
            self.values = [values]
            self.index = [[0.0]] + self.index

    def lookup(self, **axes):
        names = self.variables if len(self.variables) == len(self.index) else [None] + self.variables
        point = [axes[n] if n is not None else 0.0 for n in names]
        return bilinear(self.index[0], self.index[1], self.values, point[0], point[1])


def bracket(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return i, i + 1, (x - axis[i]) / (axis[i + 1] - axis[i])


def bilinear(axis1, axis2, values, x, y):
    i0, i1, fx = bracket(axis1, x)
    j0, j1, fy = bracket(axis2, y)
    low = values[i0][j0] + (values[i0][j1] - values[i0][j0]) * fy
    high = values[i1][j0] + (values[i1][j1] - values[i1][j0]) * fy
    return low + (high - low) * fx


def load(path):
    if not os.path.isfile(path):
        raise SystemExit("missing Liberty file " + path)
    with open(path) as handle:
        library = parse(handle.read()).groups[0]
    templates = {g.args[0]: g for g in library.groups if g.kind == "lu_table_template"}
    return library, templates


def pins_of(cell):
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind == "bus":
            found.extend(g for g in group.groups if g.kind == "pin")
            found.append(group)
    return found


def arcs(cell, pin_pattern, timing_type, related):
    result = []
    for pin in pins_of(cell):
        if not any(re.fullmatch(pin_pattern, a) for a in pin.args):
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") == timing_type and timing.attributes.get("related_pin") == related:
                result.append(timing)
    return result


def lookups(timings, templates, names, **axes):
    values = []
    for timing in timings:
        for name in names:
            for group in timing.find(name):
                values.append(Table(group, templates).lookup(**axes))
    if not values:
        raise SystemExit("no %s table found" % "/".join(names))
    return values


def worst(timings, templates, names, **axes):
    return max(lookups(timings, templates, names, **axes))


def least(timings, templates, names, **axes):
    return min(lookups(timings, templates, names, **axes))


def sram_figures(path, port, clock_slew, input_slew, load_pf, edges=("rise", "fall")):
    library, templates = load(path)
    cell = library.find("cell")[0]
    clock = port + "_CLK"
    dout = [g for p in pins_of(cell) if re.fullmatch(port + r"_DOUT(\[.*\])?", p.args[0]) for g in p.find("timing")
            if g.attributes.get("related_pin") == clock]
    figures = {"access": worst(dout, templates, ["cell_" + e for e in edges],
                               input_net_transition=clock_slew, total_output_net_capacitance=load_pf),
               "slew": worst(dout, templates, [e + "_transition" for e in edges],
                             input_net_transition=clock_slew, total_output_net_capacitance=load_pf),
               "setup": {}, "hold": {},
               "thresholds": (float(library.attributes["slew_lower_threshold_pct_rise"]),
                              float(library.attributes["slew_upper_threshold_pct_rise"]),
                              float(library.attributes.get("slew_derate_from_library", 1.0)))}
    for check in ("setup", "hold"):
        for kind in PIN_KINDS:
            figures[check][kind] = worst(arcs(cell, r"%s_%s(\[.*\])?" % (port, kind), check + "_rising", clock),
                                         templates, ["rise_constraint", "fall_constraint"],
                                         related_pin_transition=clock_slew, constrained_pin_transition=input_slew)
    return figures


def to_cell_slew(slew, thresholds, cell_thresholds):
    low, high, derate = thresholds
    cell_low, cell_high, cell_derate = cell_thresholds
    full = slew * derate * 100.0 / (high - low)
    return full * (cell_high - cell_low) / 100.0 / cell_derate


def register_cell(path):
    library, templates = load(path)
    cell = library.find("cell", CAPTURE_CELL)
    if not cell:
        raise SystemExit("no cell %s in %s" % (CAPTURE_CELL, path))
    thresholds = (float(library.attributes["slew_lower_threshold_pct_rise"]),
                  float(library.attributes["slew_upper_threshold_pct_rise"]),
                  float(library.attributes.get("slew_derate_from_library", 1.0)))
    return cell[0], templates, thresholds


def fast_file(path):
    fast = path.replace(*FAST_SRAM)
    if fast == path:
        raise SystemExit("no fast-corner name for " + path)
    return fast


def skew_points(port, corner):
    points = []
    if corner == "slow" and port["range"] is not None:
        points += [("range", s) for s in port["range"]]
    points += [("built", s) for s in port[corner]]
    unique = []
    for point in points:
        if point not in unique:
            unique.append(point)
    return unique


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, default=7.5)
    parser.add_argument("--uncertainty", type=float, default=0.25)
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--clock-slew", type=float, default=0.05)
    parser.add_argument("--input-slew", type=float, default=0.1)
    parser.add_argument("--load", type=float, default=0.005)
    options = parser.parse_args()

    cell, templates, cell_thresholds = register_cell(CELL_LIB)
    fast_cell, fast_templates, _ = register_cell(FAST_CELL_LIB)
    clock_to_q = worst(arcs(cell, "Q", "rising_edge", "CLK"), templates, ["cell_rise", "cell_fall"],
                       input_net_transition=options.clock_slew, total_output_net_capacitance=options.load)
    launch = clock_to_q * options.derate
    shortest = {"slow": least(arcs(cell, "Q", "rising_edge", "CLK"), templates, ["cell_rise", "cell_fall"],
                              input_net_transition=options.clock_slew, total_output_net_capacitance=options.load),
                "fast": least(arcs(fast_cell, "Q", "rising_edge", "CLK"), fast_templates, ["cell_rise", "cell_fall"],
                              input_net_transition=options.clock_slew, total_output_net_capacitance=options.load)}

    print("# clock slew %.3f ns, SRAM input slew %.3f ns, load %.1f fF, period %.3f ns, uncertainty %.2f ns "
          "(hold %.2f ns), derate %.2f late and %.2f early" %
          (options.clock_slew, options.input_slew, options.load * 1000, options.period, options.uncertainty,
           options.hold_uncertainty, options.derate, options.early_derate))
    print("# %s clock to Q %.3f ns, %.3f ns derated; shortest %.3f ns slow and %.3f ns fast, %.3f and %.3f ns "
          "derated" % (CAPTURE_CELL, clock_to_q, launch, shortest["slow"], shortest["fast"],
                       shortest["slow"] * options.early_derate, shortest["fast"] * options.early_derate))

    print("\nread\tport\tstage\tedge\taccess\taccess_derated\tdout_slew\tslew_at_register\tregister_setup"
          "\tskew_from\tskew\tleft")
    for port in PORTS:
        if port["read"] is None:
            continue
        for origin, skew in skew_points(port, "slow"):
            rows = []
            for edge in ("rise", "fall"):
                figures = sram_figures(port["path"], port["port"], options.clock_slew, options.input_slew,
                                       options.load, (edge,))
                register_slew = to_cell_slew(figures["slew"], figures["thresholds"], cell_thresholds)
                register_setup = worst(arcs(cell, "D", "setup_rising", "CLK"), templates, [edge + "_constraint"],
                                       constrained_pin_transition=register_slew,
                                       related_pin_transition=options.clock_slew)
                left = options.period - options.uncertainty - figures["access"] * options.derate \
                    - register_setup - skew
                rows.append((left, edge, figures["access"], figures["slew"], register_slew, register_setup))
            left, edge, access, slew, register_slew, register_setup = min(rows)
            print("\t".join([port["name"], port["port"], port["read"], edge] +
                            ["%.3f" % v for v in [access, access * options.derate, slew, register_slew,
                                                  register_setup]] + [origin, "%+.2f" % skew, "%.3f" % left]))

    corners = {}
    for port in PORTS:
        key = (port["name"], port["port"])
        corners[key] = {"slow": sram_figures(port["path"], port["port"], options.clock_slew, options.input_slew,
                                             options.load),
                        "fast": sram_figures(fast_file(port["path"]), port["port"], options.clock_slew,
                                             options.input_slew, options.load)}

    print("\nsetup\tport\t" + "\t".join(PIN_KINDS) + "\t" + "\t".join("hold_" + k for k in PIN_KINDS) + "\t" +
          "\t".join("fast_hold_" + k for k in PIN_KINDS))
    for port in PORTS:
        figures = corners[(port["name"], port["port"])]
        print("\t".join([port["name"], port["port"]] + ["%.3f" % figures["slow"]["setup"][k] for k in PIN_KINDS] +
                        ["%.3f" % figures["slow"]["hold"][k] for k in PIN_KINDS] +
                        ["%.3f" % figures["fast"]["hold"][k] for k in PIN_KINDS]))

    # setup of an input is worst at the early end of its skew
    print("\ninputs\tport\tstage\tskew_from\tskew\t" + "\t".join("left_" + k for k in PIN_KINDS))
    for port in PORTS:
        setups = corners[(port["name"], port["port"])]["slow"]["setup"]
        for origin, skew in skew_points(port, "slow"):
            if skew != min(s for o, s in skew_points(port, "slow") if o == origin):
                continue
            lefts = [("%.3f" % (options.period - options.uncertainty - launch - setups[k] + skew))
                     if k in port["driven"] else "tied" for k in PIN_KINDS]
            print("\t".join([port["name"], port["port"], port["input"], origin, "%+.2f" % skew] + lefts))

    # hold of an input is worst at the late end; need is the early delay after the launch register's clock to Q
    print("\nhold\tport\tcorner\tskew_from\tskew\t" + "\t".join("need_" + k for k in PIN_KINDS))
    for port in PORTS:
        for corner in ("slow", "fast"):
            holds = corners[(port["name"], port["port"])][corner]["hold"]
            for origin, skew in skew_points(port, corner):
                if skew != max(s for o, s in skew_points(port, corner) if o == origin):
                    continue
                needs = [("%.3f" % (skew + holds[k] + options.hold_uncertainty
                                    - shortest[corner] * options.early_derate))
                         if k in port["driven"] else "tied" for k in PIN_KINDS]
                print("\t".join([port["name"], port["port"], corner, origin, "%+.2f" % skew] + needs))


if __name__ == "__main__":
    sys.exit(main())
