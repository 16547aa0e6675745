#!/usr/bin/env python3
# Area use of a final layout

import argparse
import collections
import re
import sys

COMPONENT_LINE = re.compile(r"^- (\S+) (\S+) ")
ROW_LINE = re.compile(r"^ROW \S+ (\S+) -?\d+ -?\d+ \w+ DO (\d+) BY (\d+) STEP")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")


def fail(message):
    print(f"utilization: FAILED, {message}")
    sys.exit(1)


# read each master's class and size, and each site's size
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = ["", 0.0, 0.0]
                elif name and kind == "MACRO" and words[:1] == ["CLASS"]:
                    masters[name][0] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name][1:] = size
                    else:
                        sites[name] = size
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    kind = name = None
    return masters, sites


# measure a polygon given by its corners, or a rectangle by two of them
def polygon_area(points):
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return abs(x2 - x1) * abs(y2 - y1)
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block abstracts")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    print(f"utilization: {len(masters)} masters read, reading {args.def_path}", flush=True)
    units = None
    die = None
    rows = 0.0
    areas = collections.Counter()
    counts = collections.Counter()
    missing = set()
    in_components = False
    with open(args.def_path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x) / units, int(y) / units) for x, y in POINT.findall(line)]
            elif line.startswith("ROW "):
                match = ROW_LINE.match(line)
                if not match or match.group(1) not in sites:
                    fail(f"unreadable row: {line}")
                width, height = sites[match.group(1)]
                rows += int(match.group(2)) * int(match.group(3)) * width * height
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.startswith("- "):
                match = COMPONENT_LINE.match(line)
                if not match:
                    fail(f"unreadable component: {line}")
                master = masters.get(match.group(2))
                if master is None:
                    missing.add(match.group(2))
                    continue
                cls, width, height = master
                if cls == "BLOCK":
                    group = f"block {match.group(2)}"
                elif cls == "CORE SPACER":
                    group = "filler"
                elif cls == "CORE WELLTAP":
                    group = "tap"
                else:
                    group = "logic"
                areas[group] += width * height
                counts[group] += 1
    if units is None or not die:
        fail(f"{args.def_path} has no units or die area")
    if missing:
        fail(f"no abstract for {' '.join(sorted(missing)[:5])}")
    if not counts["logic"]:
        fail(f"{args.def_path} has no placed logic cells")

    # report each group against the die's outline
    outline = polygon_area(die)
    blocks = sum(area for group, area in areas.items() if group.startswith("block "))
    used = blocks + areas["logic"] + areas["tap"]
    print(f"utilization: die outline {outline:.1f} um2 with {len(die)} corners, rows {rows:.1f} um2")
    for group in sorted(areas):
        print(f"utilization: {group} {counts[group]} instances {areas[group]:.1f} um2 "
              f"{100 * areas[group] / outline:.1f}% of the outline")
    print(f"utilization: blocks {blocks:.1f} um2, logic and taps {areas['logic'] + areas['tap']:.1f} um2")
    print(f"utilization: logic, taps and blocks fill {100 * used / outline:.1f}% of the outline")
    print(f"utilization: logic and taps fill {100 * (areas['logic'] + areas['tap']) / rows:.1f}% of the rows")


if __name__ == "__main__":
    main()
