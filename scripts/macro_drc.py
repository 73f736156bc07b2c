#!/usr/bin/env python3
"""The kit's two KLayout DRC decks on cut-outs of a final GDS around every SRAM.

usage: macro_drc.py --gds GDS --top CELL --out DIR --macros N [--margin UM] [--judged UM] [--jobs N]
                    [--threads N] [--decks main,maximal] [--timeout S] [--alone DIR]

Sign-off takes the kit's SRAMs as black boxes: it checks spacing and shorts to their metal, not the
shapes inside them against each other or against what lies beside them. This check cuts a window out
of the GDS around each SRAM instance (its box grown by --margin), runs the kit's main deck
(ihp-sg13g2.drc) and its maximal deck (rule_decks/sg13g2_maximal.drc) with their own defaults on
each window, and fails on every marker that reaches into the SRAM's box grown by --judged. A marker
that lies wholly outside that box is in the logic area, which sign-off's run of the main deck
covers, or at the window's cut line, where clipped shapes give false markers; such markers are
listed apart and do not fail the check. The decks run flat, so that every marker stands at its place.

The decks also run on each SRAM of the kit alone, placed at the origin. A marker that an SRAM in
the window gives alone too (same deck, rule and place, moved with the instance) is the kit's own; it is
counted and listed as the kit's on every run, and does not fail the check. A run that ends with an
error, times out or leaves no report fails the check, as does a window count other than --macros.
With --alone, the runs on the SRAMs alone go to a folder of their own, and a later call reuses a
finished report there as long as the SRAM's GDS written for it is the same byte for byte. Those runs and the
reading of their reports hold an exclusive lock on that folder (alone.lock), so that calls which share it wait
for each other.
"""
import argparse
import collections
import concurrent.futures
import fcntl
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DRC_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECKS = {"main": "ihp-sg13g2.drc", "maximal": "rule_decks/sg13g2_maximal.drc"}
SRAM_PREFIX = "RM_IHPSG13_"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", type=int, required=True, help="SRAM instances expected in the top cell")
    parser.add_argument("--margin", type=float, default=20.0, help="window: SRAM box grown by this (um)")
    parser.add_argument("--judged", type=float, default=2.0, help="judged area: SRAM box grown by this (um)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="threads of each deck run")
    parser.add_argument("--decks", default="main,maximal")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each deck run")
    parser.add_argument("--alone", help="folder for the runs on the SRAMs alone, kept for later calls (default: --out)")
    return parser.parse_args()


def windows(layout, top, margin, out):
    """Cut one window for each SRAM instance and write it as a GDS of its own."""
    found = []
    for inst in top.each_inst():
        master = inst.cell.name
        if not master.startswith(SRAM_PREFIX):
            continue
        box = inst.dbbox()
        found.append((box.left, box.bottom, master, box, inst.dcplx_trans))
    found.sort(key=lambda entry: entry[:3])
    cuts = []
    for index, (_, _, master, box, trans) in enumerate(found):
        window = box.enlarged(margin, margin)
        clip = layout.clip(top.cell_index(), window)
        name = f"window_{index:02d}"
        layout.rename_cell(clip, name)
        path = os.path.join(out, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(path, options)
        cuts.append({"name": name, "master": master, "box": box, "window": window, "gds": path,
                     "trans": trans})
    # every SRAM that reaches into a window, for the SRAMs' own markers
    for cut in cuts:
        cut["srams"] = [(master, trans) for _, _, master, box, trans in found if box.overlaps(cut["window"])]
    return cuts


def lone_macros(layout, masters, out):
    """One GDS for each SRAM master, with a single instance at the origin. A GDS that the folder already holds with
    the same content is kept, and so are the reports made from it."""
    cuts = []
    for master in sorted(masters):
        name = f"alone_{master[len(SRAM_PREFIX):]}"
        cell = layout.create_cell(name)
        cell.insert(db.DCellInstArray(layout.cell(master).cell_index(), db.DCplxTrans()))
        path = os.path.join(out, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(cell.cell_index())
        options.gds2_write_timestamps = False
        fresh = os.path.join(out, f"new_{name}.gds")
        layout.write(fresh, options)
        if os.path.isfile(path) and open(path, "rb").read() == open(fresh, "rb").read():
            os.remove(fresh)
            kept = True
        else:
            for stale in os.listdir(out):
                if stale.startswith(name + "."):
                    os.remove(os.path.join(out, stale))
            os.replace(fresh, path)
            kept = False
        cuts.append({"name": name, "master": master, "gds": path, "kept": kept})
    return cuts


def key(deck, rule, box):
    """A marker's identity, to the nearest nanometre."""
    return (deck, rule) + tuple(round(value * 1000) for value in (box.left, box.bottom, box.right, box.top))


def run_deck(cut, deck, deck_path, out, threads, timeout):
    stem = os.path.join(out, f"{cut['name']}.{deck}")
    command = ["klayout", "-b", "-r", deck_path, "-rd", f"input={cut['gds']}", "-rd", f"topcell={cut['name']}",
               "-rd", f"report={stem}.lyrdb", "-rd", f"log={stem}.log", "-rd", f"threads={threads}",
               "-rd", "run_mode=flat"]
    start = time.time()
    for stale in (f"{stem}.lyrdb", f"{stem}.done"):
        if os.path.exists(stale):
            os.remove(stale)
    with open(f"{stem}.out", "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    if code == 0 and os.path.isfile(f"{stem}.lyrdb"):
        open(f"{stem}.done", "w").close()
    return cut["name"], deck, code, f"{stem}.lyrdb", time.time() - start


def markers(report):
    """(rule, cell name, box in um) for every marker of a report; the decks run flat, so that each marker lies in
    the top cell, at its place."""
    database = rdb.ReportDatabase("")
    database.load(report)
    rules = {category.rdb_id(): category.path() for category in database.each_category()}
    found = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id()).name()
        values = list(item.each_value())
        if not values:
            raise RuntimeError(f"{report}: a marker of {rules[item.category_id()]} has no shape")
        for value in values:
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_box():
                box = value.box()
            else:
                raise RuntimeError(f"{report}: a marker of {rules[item.category_id()]} is not a shape: {value}")
            found.append((rules[item.category_id()], cell, box))
    return found


def main():
    args = arguments()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("macro_drc: PDK_ROOT is not set")
    deck_paths = {}
    for deck in args.decks.split(","):
        if deck not in DECKS:
            sys.exit(f"macro_drc: unknown deck {deck}")
        deck_paths[deck] = os.path.join(pdk_root, DRC_DIR, DECKS[deck])
        if not os.path.isfile(deck_paths[deck]):
            sys.exit(f"macro_drc: no deck {deck_paths[deck]}")
    os.makedirs(args.out, exist_ok=True)
    for stale in os.listdir(args.out):
        if stale.startswith(("window_", "alone_")):
            os.remove(os.path.join(args.out, stale))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"macro_drc: no cell {args.top} in {args.gds}")
    cuts = windows(layout, top, args.margin, args.out)
    print(f"macro_drc: {args.gds}: {len(cuts)} SRAM windows, margin {args.margin} um, judged within "
          f"{args.judged} um of each SRAM, decks {', '.join(deck_paths)}")
    failed = False
    if len(cuts) != args.macros:
        print(f"macro_drc: FAIL: {len(cuts)} SRAM instances, expected {args.macros}")
        failed = True

    alone_dir = args.alone or args.out
    os.makedirs(alone_dir, exist_ok=True)
    # The runs on the SRAMs alone, and the reading of their reports, hold an exclusive lock on their folder, so
    # that calls which share it wait for each other rather than rewrite or delete each other's files.
    results = []
    own = collections.defaultdict(list)
    with open(os.path.join(alone_dir, "alone.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        alone = lone_macros(layout, {cut["master"] for cut in cuts}, alone_dir)
        runs = []
        for cut in alone:
            for deck, path in deck_paths.items():
                stem = os.path.join(alone_dir, f"{cut['name']}.{deck}")
                if cut["kept"] and os.path.isfile(f"{stem}.lyrdb") and os.path.isfile(f"{stem}.done"):
                    print(f"macro_drc: {cut['master']} alone, {deck}: report of an earlier call on the same GDS")
                    results.append((cut["name"], deck, 0, f"{stem}.lyrdb", 0.0))
                else:
                    runs.append((cut, deck, path, alone_dir))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_deck, cut, deck, path, folder, args.threads, args.timeout)
                       for cut, deck, path, folder in runs]
            for future in concurrent.futures.as_completed(futures):
                results.append(future.result())

        # the kit's SRAMs alone: their markers in the SRAM's own coordinates
        alone_names = {cut["name"]: cut for cut in alone}
        for name, deck, code, report, seconds in sorted(results):
            master = alone_names[name]["master"]
            if code != 0 or not os.path.isfile(report):
                print(f"macro_drc: FAIL: {master} alone, {deck}: deck run ended with {code}, report "
                      f"{'present' if os.path.isfile(report) else 'missing'} ({report[:-6]}.out)")
                failed = True
                continue
            try:
                found = markers(report)
            except (RuntimeError, OSError) as error:
                print(f"macro_drc: FAIL: {master} alone, {deck}: report not read: {error}")
                failed = True
                continue
            for rule, cell, marker in found:
                if cell != name:
                    print(f"macro_drc: FAIL: {master} alone, {deck}: a marker of {rule} lies in cell {cell}")
                    failed = True
            own[master].extend((deck, rule, cell, marker) for rule, cell, marker in found)
            rules = collections.Counter(rule for rule, _, _ in found)
            print(f"macro_drc: {master} alone, {deck}: {len(found)} markers, {seconds:.0f} s"
                  + "".join(f"; {rule} {count}" for rule, count in sorted(rules.items())))

    runs = [(cut, deck, path, args.out) for cut in cuts for deck, path in deck_paths.items()]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_deck, cut, deck, path, folder, args.threads, args.timeout)
                   for cut, deck, path, folder in runs]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    by_name = {cut["name"]: cut for cut in cuts}
    kit_total = collections.Counter()
    judged_total = collections.Counter()
    outside_total = collections.Counter()
    lines = []
    for name, deck, code, report, seconds in sorted(results):
        if name not in by_name:
            continue
        cut = by_name[name]
        box = cut["box"]
        where = f"{name} {cut['master']} at ({box.left:.3f}, {box.bottom:.3f}) {deck}"
        if code != 0 or not os.path.isfile(report):
            print(f"macro_drc: FAIL: {where}: deck run ended with {code}, report "
                  f"{'present' if os.path.isfile(report) else 'missing'} ({report[:-6]}.out)")
            failed = True
            continue
        try:
            found = markers(report)
        except (RuntimeError, OSError) as error:
            print(f"macro_drc: FAIL: {where}: report not read: {error}")
            failed = True
            continue
        judged = box.enlarged(args.judged, args.judged)
        # the own markers of each SRAM in the window, moved with its instance
        kits = collections.Counter(key(deck, rule, trans * marker) for master, trans in cut["srams"]
                                   for own_deck, rule, cell, marker in own[master] if own_deck == deck)
        inside = collections.Counter()
        outside = collections.Counter()
        kit = collections.Counter()
        first = {}
        for rule, cell, marker in found:
            if cell != name:
                print(f"macro_drc: FAIL: {where}: a marker of {rule} lies in cell {cell}, not in the window's top cell")
                failed = True
                continue
            if kits[key(deck, rule, marker)] > 0:
                kits[key(deck, rule, marker)] -= 1
                kit[rule] += 1
            elif marker.touches(judged):
                inside[rule] += 1
                first.setdefault(rule, marker)
            else:
                outside[rule] += 1
        judged_total.update({(deck, rule): count for rule, count in inside.items()})
        outside_total.update({(deck, rule): count for rule, count in outside.items()})
        kit_total.update({(deck, rule): count for rule, count in kit.items()})
        lines.append(f"{where}: {sum(inside.values())} markers judged, {sum(kit.values())} the kit's SRAM's own, "
                     f"{sum(outside.values())} outside, {seconds:.0f} s")
        for rule, count in sorted(inside.items()):
            marker = first[rule]
            lines.append(f"    {rule}: {count}, first at ({marker.center().x:.3f}, {marker.center().y:.3f}) um")
        for rule, count in sorted(kit.items()):
            lines.append(f"    the kit's SRAM's own: {rule}: {count}")
        for rule, count in sorted(outside.items()):
            lines.append(f"    outside the judged area: {rule}: {count}")
    print("\n".join(lines))
    print("macro_drc: judged markers by deck and rule: "
          + (", ".join(f"{deck} {rule} {count}" for (deck, rule), count in sorted(judged_total.items()))
             or "none"))
    print("macro_drc: markers of the kit's SRAMs alone, found again in place (the kit's, not the layout's): "
          + (", ".join(f"{deck} {rule} {count}" for (deck, rule), count in sorted(kit_total.items()))
             or "none"))
    print("macro_drc: markers outside the judged areas: "
          + (", ".join(f"{deck} {rule} {count}" for (deck, rule), count in sorted(outside_total.items()))
             or "none"))
    if judged_total:
        failed = True
    print(f"macro_drc: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
