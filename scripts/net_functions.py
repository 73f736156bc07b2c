#!/usr/bin/env python3
"""Boolean functions of a routed netlist's nets near given registers, by bit-parallel simulation.

usage: net_functions.py NETLIST LIBERTY DEPTH REGISTER... -- NAME=EXPR...

The fan-in cones of the registers' D pins are cut DEPTH cells deep; every net at the cut, every register
output and every port is a free input. Each EXPR is a Python expression over those inputs (names as in the
netlist, brackets allowed, with ~ & | ^), and the script lists every net in the cones whose function equals
EXPR or its complement over 4096 random vectors of mixed densities and, where the inputs are few enough, over all of them.
"""
import random
import re
import sys

netlist_path, liberty_path, depth = sys.argv[1], sys.argv[2], int(sys.argv[3])
split = sys.argv.index("--")
registers = sys.argv[4:split]
targets = dict(arg.split("=", 1) for arg in sys.argv[split + 1:])

# cell functions and output pins
functions = {}
cell = pin = None
for line in open(liberty_path):
    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match:
        cell = match.group(1)
        functions[cell] = {}
        continue
    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*function\s*:\s*"(.*)"', line)
    if match and cell:
        functions[cell][pin] = match.group(1)


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)'", r" ~\1", expression)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# instances: name, cell, pin -> net
text = open(netlist_path).read()
instances = {}
drivers = {}
for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    kind, name, body = match.groups()
    pins = dict((p, n.strip()) for p, n in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
    instances[name] = (kind, pins)
    for pin, net in pins.items():
        if pin in functions.get(kind, {}):
            drivers[net] = (name, pin)


def plain(name):
    return name.replace("\\", "").strip()


# cones
cone = {}
inputs = set()


def walk(net, level):
    if net in cone or net in inputs:
        return
    driver = drivers.get(net)
    if driver is None or level == 0:
        inputs.add(net)
        return
    name, pin = driver
    kind, pins = instances[name]
    if "Q" in pins or "CLK" in pins:
        inputs.add(net)
        return
    cone[net] = driver
    for input_pin, input_net in pins.items():
        if input_pin not in functions[kind] and input_net and not input_net.startswith("1'b"):
            walk(input_net, level - 1)


for register in registers:
    found = [name for name in instances if plain(name).startswith(register) and "Q" in instances[name][1]]
    if len(found) != 1:
        sys.exit(f"{register}: {len(found)} registers")
    walk(instances[found[0]][1]["D"], depth)

# bit-parallel evaluation
width = 4096
ordered = sorted(inputs)
exhaustive = len(ordered) <= 22
vectors = (1 << len(ordered)) if exhaustive else width
mask = (1 << vectors) - 1
values = {}
rng = random.Random(1)
# each vector gives each bus (and the single nets as one group) a density of ones of its own, so that wide
# decodes see both values
groups = sorted(set(re.sub(r"\[\d+\]$", "", net) if "[" in net else "" for net in ordered))
densities = {group: [rng.choice((0.01, 0.05, 0.2, 0.5, 0.8, 0.95, 0.99)) for vector in range(width)] for group in groups}
for index, net in enumerate(ordered):
    group = re.sub(r"\[\d+\]$", "", net) if "[" in net else ""
    if exhaustive:
        bits = 0
        for vector in range(vectors):
            if vector >> index & 1:
                bits |= 1 << vector
        values[net] = bits
    else:
        values[net] = sum(1 << vector for vector in range(vectors) if rng.random() < densities[group][vector])


def value(net):
    if net in values:
        return values[net]
    name, pin = cone[net]
    kind, pins = instances[name]
    arguments = {p: value(n) for p, n in pins.items() if p not in functions[kind] and n}
    result = eval(to_python(functions[kind][pin]), {}, {"pins": arguments}) & mask
    values[net] = result
    return result


for net in list(cone):
    value(net)

environment = {}
for net in ordered:
    environment[re.sub(r"\W", "_", plain(net))] = values[net]
print(f"cone: {len(cone)} nets, {len(ordered)} inputs, {'all' if exhaustive else width} vectors")
for target, expression in targets.items():
    python = re.sub(r"[A-Za-z_][\w.\[\]]*", lambda m: re.sub(r"\W", "_", m.group(0)), expression)
    want = eval(python, {}, dict(environment)) & mask
    hits = [(net, "") for net in values if values[net] == want] + \
           [(net, "~") for net in values if values[net] == want ^ mask]
    print(f"{target}: " + (", ".join(f"{sign}{plain(net)}" for net, sign in hits) or "none"))

# with CUBES=1 in the environment: every net that is an AND of input literals, or the complement of one
import os
if os.environ.get("CUBES"):
    for net in sorted(values, key=plain):
        for sign, bits in (("", values[net]), ("~", values[net] ^ mask)):
            if not bits:
                continue
            literals = []
            for name in ordered:
                if values[name] & bits == bits:
                    literals.append(plain(name))
                elif (values[name] ^ mask) & bits == bits:
                    literals.append("~" + plain(name))
            cube = mask
            for literal in literals:
                cube &= values[literal.lstrip("~")] ^ (mask if literal.startswith("~") else 0) if literal.lstrip("~") in values else 0
            if cube == bits and 1 < len(literals) <= 16:
                print(f"cube {sign}{plain(net)} = {' & '.join(literals)}")
                break
