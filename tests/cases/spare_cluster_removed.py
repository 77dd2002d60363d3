#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")
SPARE = re.compile(r"spare_(\d\d)_")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def section(text, keyword):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (keyword, keyword), text, re.M | re.S)
    if not found:
        sys.exit(f"spare_cluster_removed: no {keyword} section")
    statements = [chunk for chunk in re.split(r"(?m)^(?=\s*- )", found.group(2)) if chunk.strip()]
    return found, statements


def distance(x, y, box):
    left, bottom, right, top = box
    return max(left - x, 0, x - right) + max(bottom - y, 0, y - top)


def largest_gap(cells, boxes):
    # the gap each cluster leaves, from the nearest and second nearest cluster of every cell
    nearest_max = dict.fromkeys(boxes, 0)
    second_max = dict.fromkeys(boxes, 0)
    for x, y in cells:
        ranked = sorted((distance(x, y, box), number) for number, box in boxes.items())
        (first, owner), (second, _) = ranked[0], ranked[1]
        nearest_max[owner] = max(nearest_max[owner], first)
        second_max[owner] = max(second_max[owner], second)
    gaps = {}
    for number in boxes:
        others = max((value for other, value in nearest_max.items() if other != number), default=0)
        gaps[number] = max(second_max[number], others)
    return max(gaps, key=gaps.get), gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cluster", help="two-digit cluster number; by default the one whose loss leaves the largest gap")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # cell places and cluster boxes, from the origins of the cells
    components, entries = section(text, "COMPONENTS")
    cells = []
    boxes = {}
    for entry in entries:
        fields = entry.split()
        name, master = fields[1], fields[2]
        place = PLACE.search(entry)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        spare = SPARE.match(name)
        if spare:
            left, bottom, right, top = boxes.get(spare.group(1), (x, y, x, y))
            boxes[spare.group(1)] = (min(left, x), min(bottom, y), max(right, x), max(top, y))
        elif not PHYSICAL.match(master):
            cells.append((x, y))
    if len(boxes) < 2:
        sys.exit(f"spare_cluster_removed: {len(boxes)} spare clusters in {args.def_file}")

    if args.cluster:
        victim = args.cluster
        if victim not in boxes:
            sys.exit(f"spare_cluster_removed: no cluster {victim}")
        gap = None
    else:
        victim, gaps = largest_gap(cells, boxes)
        gap = gaps[victim] / units
    prefix = f"spare_{victim}_"

    # the cluster's components
    kept = [entry for entry in entries if not entry.split()[1].startswith(prefix)]
    removed_cells = len(entries) - len(kept)
    text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n"
            + text[components.end():])

    # its pins on every net, and the nets left with none
    pin = re.compile(r"\(\s*%s\S+\s+\S+\s*\)\s*" % re.escape(prefix))
    for keyword in ("SPECIALNETS", "NETS"):
        found, nets = section(text, keyword)
        kept = []
        for net in nets:
            name = net.split()[1]
            connections = net.split("+")[0]
            stripped = pin.sub("", connections)
            if keyword == "NETS" and (name.startswith(prefix) or (stripped != connections and "(" not in stripped)):
                continue
            kept.append(stripped + net[len(connections):])
        text = (text[:found.start()] + f"{keyword} {len(kept)} ;\n" + "".join(kept) + f"END {keyword}\n"
                + text[found.end():])

    with open(args.output, "w") as out:
        out.write(text)
    estimate = f", leaving a gap of about {gap:.1f} um" if gap is not None else ""
    print(f"spare_cluster_removed: cluster {victim} ({removed_cells} cells) taken out{estimate}")


if __name__ == "__main__":
    main()
