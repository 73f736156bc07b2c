#!/usr/bin/env python3
"""List the Metal1 violations of DRC reports with the cells that meet at each one.

usage: drc_cells.py LEF DEF REPORT.lyrdb...
"""
import re
import sys

import klayout.rdb as rdb


def macro_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        cells.append((x0, y0, x0 + width, y0 + height, name, master))
    return cells


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    lef, def_path, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells = components(def_path, macro_sizes(lef))
    if not cells:
        sys.exit("drc_cells: no placed cells read from " + def_path)
    total = 0
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(report)
        categories = list(database.each_category())
        if not categories:
            sys.exit("drc_cells: no rule categories in " + report)
        for category in categories:
            rule = category.name()
            count = category.num_items()
            print(f"{report}: {rule} {count}")
            if not rule.startswith("M1."):
                continue
            for item in database.each_item_per_category(category.rdb_id()):
                total += 1
                for value in item.each_value():
                    box = value.to_string()
                    numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", box)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    near = [c for c in cells if c[0] <= max(xs) + 0.2 and c[2] >= min(xs) - 0.2
                            and c[1] <= max(ys) + 0.2 and c[3] >= min(ys) - 0.2]
                    names = ", ".join(f"{c[4]} ({c[5]})" for c in near)
                    print(f"  {rule} at {box}: {names}")
    print(f"drc_cells: {total} Metal1 violations")


if __name__ == "__main__":
    main()
