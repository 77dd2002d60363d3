#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import textwrap

LANE_COLUMNS = ["rise_early", "rise_late", "fall_early", "fall_late"]
GROUPS = [("lanes", r"dac_"), ("clk_fwd", r"clk_fwd$"), ("start", r"start$"), ("scenario stream", r"seq_"),
          ("register port", r"cfg_"), ("resets", r"rst_"), ("scan", r"scan_")]
INPUT_CHECKS = ("setup", "hold")
OUTPUT_CHECKS = ("max", "min")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    raise ValueError(f"port {port} is in no group")


def read_report(path):
    values = {}
    clocks = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("derated", "nominal"):
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            setting, copy, port, check, value, clock = fields
            key = (setting, copy, port, check)
            if key in values:
                raise ValueError(f"{path}: {' '.join(key)} twice")
            values[key] = None if value == "none" else float(value)
            clocks[key] = clock
    if not values:
        raise ValueError(f"{path}: no values")
    return values, clocks


def read_lane_table(path, corner):
    lanes = {}
    section = None
    with open(path) as text:
        for line in text:
            heading = re.match(r"^(\w+) corner$", line.strip())
            if heading:
                section = heading.group(1)
                continue
            row = re.match(r"^``(\S+)``\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", line)
            if row and section == corner:
                lanes[row.group(1)] = dict(zip(LANE_COLUMNS, map(float, row.groups()[1:])))
    return lanes


def read_references(path):
    spread = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            clock, _, early, late = line.split()
            spread[clock] = (float(late) - float(early)) / 2
    return spread


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "-"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--reference", required=True, help="the corner's reference arrivals")
    parser.add_argument("--lane-table", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps of a difference that may stay unexplained")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    problems = []
    try:
        top, top_clocks = read_report(args.top)
        flat, flat_clocks = read_report(args.flat)
        spread = read_references(args.reference)
        table_lanes = read_lane_table(args.lane_table, args.corner)
    except (OSError, ValueError) as problem:
        print(f"FAIL read-back {args.corner}: {problem}")
        sys.exit(1)

    # the two copies must time alike
    copies = sorted({key[1] for key in top})
    first = {(setting, port, check): value for (setting, copy, port, check), value in top.items() if copy == copies[0]}
    copy_gap = 0.0
    for other in copies[1:]:
        second = {(setting, port, check): value for (setting, copy, port, check), value in top.items() if copy == other}
        if set(second) != set(first):
            problems.append(f"copies {copies[0]} and {other} report different checks")
        for key in set(first) & set(second):
            if (first[key] is None) != (second[key] is None):
                problems.append(f"{key[1]} {key[2]} is timed in one copy only")
            elif first[key] is not None:
                copy_gap = max(copy_gap, abs(first[key] - second[key]))

    # read-back less flat, with the part that the reference register's derated arrival and the flat
    # common-path credit account for
    flat_keys = {(setting, port, check) for setting, _, port, check in flat}
    if flat_keys != set(first):
        missing = sorted(flat_keys ^ set(first))
        problems.append(f"{len(missing)} checks in one report only, such as {' '.join(missing[0])}")
    differences = collections.defaultdict(list)
    untimed = set()
    clock_changes = set()
    for (setting, port, check) in sorted(flat_keys & set(first)):
        if check.endswith("_credit") or check.endswith("_arrival"):
            continue
        ours = first[(setting, port, check)]
        theirs = flat[(setting, "-", port, check)]
        if ours is None and theirs is None:
            untimed.add(port)
            continue
        if (ours is None) != (theirs is None):
            problems.append(f"{port} {check} is timed in one report only")
            continue
        clock = flat_clocks[(setting, "-", port, check)]
        if re.sub(r"_" + copies[0] + "$", "", top_clocks[(setting, copies[0], port, check)]) != clock:
            clock_changes.add(f"{port} {check}")
        group = group_of(port)
        difference = ours - theirs
        credit = flat.get((setting, "-", port, f"{check}_credit")) or 0.0
        if group == "lanes" and check in LANE_COLUMNS:
            explained = credit if check.endswith("late") else -credit
        elif group == "lanes":
            explained = -credit
        elif check in INPUT_CHECKS:
            explained = spread.get(clock, 0.0)
        elif check in OUTPUT_CHECKS:
            explained = spread.get(clock, 0.0) - credit
        else:
            explained = 0.0
        kind = "offset" if check in LANE_COLUMNS else check
        differences[(group, kind, setting)].append((difference, difference - explained, port, credit))

    def values(setting, groups, kinds, index=0):
        return [entry[index] for (group, kind, where), entries in differences.items()
                if where == setting and group in groups and kind in kinds for entry in entries]

    timed_groups = [name for name, _ in GROUPS if name != "resets"]
    rests = sorted(((abs(rest), port, kind) for (group, kind, setting), entries in differences.items()
                    if setting == "derated" and group != "resets" for _, rest, port, _ in entries), reverse=True)
    for size, port, kind in rests:
        if size > args.tolerance:
            problems.append(f"{port} {kind}: {size:.1f} ps of the difference is unexplained")

    # lanes against the lane table and the window
    lane_rows = [["lanes x offsets", "table", "flat", "read-back", "flat - table", "read-back - table", "flat credit"]]
    window = []
    if table_lanes:
        lanes = sorted(table_lanes)
        table_values = [table_lanes[lane][column] for lane in lanes for column in LANE_COLUMNS]
        flat_values = [flat.get(("derated", "-", lane, column)) for lane in lanes for column in LANE_COLUMNS]
        top_values = [first.get(("derated", lane, column)) for lane in lanes for column in LANE_COLUMNS]
        credits = [flat.get(("derated", "-", lane, f"{column}_credit")) for lane in lanes for column in LANE_COLUMNS]
        if None in flat_values + top_values + credits:
            problems.append("a lane of the lane table is missing from a report")
        else:
            lane_rows.append([f"{len(lanes)} x 4", span(table_values), span(flat_values), span(top_values),
                              span([f - t for f, t in zip(flat_values, table_values)]),
                              span([r - t for r, t in zip(top_values, table_values)]), span(credits)])
            window = [abs(value) for value in top_values]
            drift = max(abs(f - t) for f, t in zip(flat_values, table_values))
            if drift > 0.5:
                problems.append(f"the flat lanes differ from the lane table by up to {drift:.2f} ps")
    elif args.corner in ("SS", "FF"):
        problems.append(f"{args.lane_table} has no {args.corner} table")

    rows = [["group", "check", "values", "derated", "explained", "rest", "no derates"]]
    for group, _ in GROUPS:
        for kind in list(INPUT_CHECKS) + list(OUTPUT_CHECKS) + ["offset", "arrival_early", "arrival_late"]:
            derated = differences.get((group, kind, "derated"), [])
            nominal = differences.get((group, kind, "nominal"), [])
            if not derated and not nominal:
                continue
            rows.append([group, kind, str(len(derated)), span([entry[0] for entry in derated]),
                         span([entry[0] - entry[1] for entry in derated]), span([entry[1] for entry in derated]),
                         span([entry[0] for entry in nominal])])

    lane_credit = values("derated", ["lanes"], ["offset"], 3)
    output_credit = values("derated", timed_groups, OUTPUT_CHECKS, 3)
    nominal_inputs = values("nominal", timed_groups, INPUT_CHECKS)
    nominal_outputs = values("nominal", ["clk_fwd"] + timed_groups, list(OUTPUT_CHECKS) + ["arrival_early", "arrival_late"])
    reset_setup = values("derated", ["resets"], ["setup"])
    def paragraph(words):
        return textwrap.fill(" ".join(words), 100, break_on_hyphens=False)

    text = [f"Read-back at {args.corner}", "=" * (13 + len(args.corner)), "",
            paragraph([f"Two copies of pgen from the views ({', '.join(copies)}) under pgen_pair, against pgen timed",
                       "flat from its routed layout and SPEF, both with the block's written func constraints and their",
                       "5% derates, which the top keeps on the copies. Differences are read-back less flat, in ps:",
                       "more slack, or a later lane, in the read-back. The copies agree within",
                       f"{copy_gap:.3f} ps."]), "",
            table(rows), "",
            paragraph(["Two terms explain the differences. The top counts each port budget from the mean arrival",
                       "of the block's reference register, where the flat block takes its late arrival for setup and",
                       "its early one for hold: half the spread, "
                       + ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(spread.items()))
                       + " ps, in the read-back's favour. The flat block also credits the clock path that an output",
                       f"shares with its reference register ({span(output_credit)} ps) and a lane with clk_fwd",
                       f"({span(lane_credit)} ps), which the model cannot see. What is left is what the views miss:",
                       (f"at most {rests[0][0]:.1f} ps ({rests[0][1]} {rests[0][2]})" if rests else "nothing")
                       + f", against a tolerance of {args.tolerance:g} ps."]), "",
            paragraph([f"Without derates the inputs read {span(nominal_inputs)} ps, and the outputs and clk_fwd",
                       f"{span(nominal_outputs)} ps: the view's setup and hold arcs keep the block's own derates,",
                       "while its clock-to-output and clk_core to clk_fwd arcs are nominal and take the derate of",
                       "the top."]), "",
            paragraph(["The resets are bounded in the block by set_max_delay -ignore_clock_latency, which drops the",
                       "capture clock's latency; the view's setup arcs hold it, so the read-back shows",
                       f"{span(reset_setup)} ps there."]), ""]
    if len(lane_rows) > 1:
        inside = max(window) <= 35
        text += ["Lanes against the lane table, offsets from the clk_fwd edge with the derates", "", table(lane_rows), "",
                 paragraph([f"The largest offset in the read-back is {max(window):.1f} ps,",
                            "inside" if inside else "outside", "the window of 35 ps. The model has no common-path",
                            "credit inside the block, so the lane table, not the Liberty view, gives the lane",
                            "window."]), ""]
    if untimed:
        text.append(f"Untimed in both: {' '.join(sorted(untimed))}.")
    if clock_changes:
        text.append(f"Worst path on another clock in the read-back: {', '.join(sorted(clock_changes))}.")
    if problems:
        text += ["", "Problems:"] + [f"  {problem}" for problem in problems[:20]]
    verdict = (f"FAIL read-back {args.corner}: {len(problems)} problem" + ("s" if len(problems) > 1 else "")
               if problems else
               f"PASS read-back {args.corner}: views within {rests[0][0] if rests else 0:.1f} ps of flat timing once "
               f"the reference arrival and common-path credit are counted; copies agree")
    text += ["", verdict]
    with open(args.output, "w") as out:
        out.write("\n".join(text) + "\n")
    print(verdict)


if __name__ == "__main__":
    main()
