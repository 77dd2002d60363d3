#!/usr/bin/env python3
"""The flow's DRC deck on the windows that sign-off's drc draws did not read.

Sign-off's drc check runs the deck on a draw of 54 of the die's 270 windows, and its draws do not reach every
window (runs r14 and r21). This check takes the windows of the grid that no draw read, clips each from the GDS with
a halo, runs the flow's KLayout deck on it, and counts the markers whose centre lies inside the window itself, so
that shapes cut at the clip edge do not count. The halo must cover the longest reach of a rule (the latch-up
rule looks 30 um for a tap), or a window without a tap of its own reads as a latch-up marker. A marker fails the
check unless its rule also has markers in the windows that the draws read, where sign-off passed the layout (the
rules that stock blocks break too). It also fails when a window's deck run ends badly, logs an error, writes no
report or writes an item that is not read here.

    $PYTHON_EXE scripts/drc_unread.py --gds build/flow/lane_eco.gds --def build/flow/lane_eco.def \\
        --columns 15 --rows 18 --read build/drc/windows.json \\
        --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc --accepted build/signoff/pgen_eco/drc/violations.txt \\
        --halo 31 --work build/drc/unread --jobs 12
"""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import die_area  # noqa: E402


def accepted_rules(paths):
    rules = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                fields = line.split()
                if len(fields) != 5:
                    raise ValueError(f"{path}: unread line {line.strip()!r}")
                rules.add(fields[0])
    return rules


def clip_windows(gds, windows, die, columns, rows, halo, work):
    x0, y0, x1, y1 = die
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds}: {len(tops)} top cells")
    top = tops[0]
    jobs = []
    for column, row in windows:
        inner = (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
        box = kdb.DBox(inner[0] - halo, inner[1] - halo, inner[2] + halo, inner[3] + halo)
        clip = layout.clip(top.cell_index(), box)
        name = f"window_{column}_{row}"
        layout.rename_cell(clip, name)
        options = kdb.SaveLayoutOptions()
        options.format = "GDS2"
        options.add_cell(clip)
        path = os.path.join(work, f"{name}.gds")
        layout.write(path, options)
        jobs.append((column, row, inner, path))
    return jobs


def run_deck(deck, job):
    column, row, inner, path = job
    # the deck resolves a relative report path against the input's folder
    path = os.path.abspath(path)
    report = path[:-4] + ".lyrdb"
    log = path[:-4] + ".log"
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as out:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    # klayout can end with status 0 after an error in the deck
    with open(log) as text:
        if status == 0 and any(line.startswith("ERROR") for line in text):
            status = -1
    return column, row, inner, report, status


def markers(report, inner):
    """Rule of each marker whose centre lies inside the window; markers in the halo are counted apart. The deck
    runs hierarchically, so a marker in a cell is placed through each reference of that cell up to the top."""
    database = rdb.ReportDatabase("unread")
    database.load(report)
    top = database.top_cell_name
    placements = {}

    def to_top(cell_id, seen=()):
        if cell_id in placements:
            return placements[cell_id]
        cell = database.cell_by_id(cell_id)
        references = list(cell.each_reference())
        if not references:
            if cell.name() != top:
                raise ValueError(f"{report}: cell {cell.name()} is not placed in {top}")
            result = [kdb.DCplxTrans()]
        else:
            if cell_id in seen:
                raise ValueError(f"{report}: cell {cell.name()} references itself")
            result = [upper * reference.trans for reference in references
                      for upper in to_top(reference.parent_cell_id, seen + (cell_id,))]
        placements[cell_id] = result
        return result

    inside, halo = {}, 0
    for item in database.each_item():
        # the deck files one rule under a blank name, whose description then starts with the rule's name, and
        # another under its name given twice and run together with its description
        category = database.category_by_id(item.category_id())
        rule = (category.name().strip() or category.description).split(" : ")[0].strip()
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        box = kdb.DBox()
        for value in item.each_value():
            for test, shape in ((value.is_polygon, value.polygon), (value.is_box, value.box), (value.is_edge, value.edge),
                                (value.is_edge_pair, value.edge_pair), (value.is_path, value.path)):
                if test():
                    box += shape().bbox()
        if box.empty():
            raise ValueError(f"{report}: no geometry in an item of {rule}")
        for placement in to_top(item.cell_id()):
            centre = placement * box.center()
            if inner[0] <= centre.x < inner[2] and inner[1] <= centre.y < inner[3]:
                inside[rule] = inside.get(rule, 0) + 1
            else:
                halo += 1
    return inside, halo


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--read", required=True, help="JSON of drc_windows.py: the windows of each draw")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--accepted", nargs="+", required=True, help="violations.txt of passing sign-off draws")
    parser.add_argument("--halo", type=float, required=True, help="um of layout kept around each window")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", type=int, default=0, help="run only the first N unread windows (a trial)")
    args = parser.parse_args()

    try:
        die = die_area(args.def_path)
        with open(args.read) as text:
            draws = json.load(text)["draws"]
        read = {tuple(window) for windows in draws.values() for window in windows}
        unread = [(c, r) for r in range(args.rows) for c in range(args.columns) if (c, r) not in read]
        if args.only:
            unread = unread[:args.only]
        rules = accepted_rules(args.accepted)
        os.makedirs(args.work, exist_ok=True)
        jobs = clip_windows(args.gds, unread, die, args.columns, args.rows, args.halo, args.work)
        with ThreadPoolExecutor(args.jobs) as pool:
            results = list(pool.map(lambda job: run_deck(args.deck, job), jobs))
        failures, counted, halo_total = [], {}, 0
        for column, row, inner, report, status in results:
            if status != 0 or not os.path.exists(report):
                failures.append(f"window {column} {row}: the deck ended with status {status}, logged an error or wrote "
                                f"no report")
                continue
            inside, halo = markers(report, inner)
            halo_total += halo
            for rule, count in inside.items():
                counted[rule] = counted.get(rule, 0) + count
                if rule not in rules:
                    failures.append(f"window {column} {row}: {count} markers of {rule}")
            print(f"window {column:2d} {row:2d}: " + (", ".join(f"{rule} {count}" for rule, count in sorted(inside.items()))
                                                     or "no marker"))
    except (OSError, ValueError, KeyError, RuntimeError) as problem:
        print(f"FAIL drc unread windows: {problem}")
        sys.exit(1)

    print(f"{len(unread)} windows not read by the draws; markers inside them by rule: "
          + (", ".join(f"{rule} {count}" for rule, count in sorted(counted.items())) or "none")
          + f"; {halo_total} markers in the halos, not counted")
    if failures:
        print(f"FAIL drc unread windows: {len(failures)} findings, such as " + "; ".join(failures[:5]))
        sys.exit(1)
    print(f"PASS drc unread windows: the deck ran on all {len(unread)} windows that no draw read, and every marker "
          f"inside them is of a rule that the read windows also show ({len(rules)} such rules)")


if __name__ == "__main__":
    main()
