#!/usr/bin/env python3
# Supply strap table of the final layouts

import argparse
import collections
import re
import sys

NET_LINE = re.compile(r"^- (\S+) \(")
WIRE_LINE = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (.*?)\s*;?$")
END_POINT = re.compile(r"^\( (\*|-?\d+) (\*|-?\d+) \)$")
VIA_NAME = re.compile(r"^[A-Za-z_][\w\[\]]*$")
COMPONENT_LINE = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
DIRECTIONS = {"NS": "north to south", "EW": "east to west"}
START = ".. The table below is written by make power-grid-table"
END = ".. End of the table written by make power-grid-table."


def fail(message):
    print(f"power grid: FAILED, {message}", file=sys.stderr)
    sys.exit(1)


# read the sizes of block masters from their abstracts
def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# read the supply straps and block placements of one DEF
def read_def(path, block_sizes):
    units = None
    straps = []
    blocks = []
    net = None
    section = None
    parsed = 0
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("SPECIALNETS "):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.startswith("- "):
                words = line.split()
                if len(words) > 2 and words[2] in block_sizes:
                    match = COMPONENT_LINE.match(line)
                    if not match:
                        fail(f"{path}: unparsed placement of block {words[1]}: {line}")
                    blocks.append(match.groups())
            elif section == "specialnets" and line:
                parsed += 1
                match = NET_LINE.match(line)
                if match:
                    net = match.group(1)
                    continue
                if line.startswith("+ USE") or line == ";":
                    continue
                match = WIRE_LINE.match(line)
                if not match or net is None:
                    fail(f"{path}: unparsed special wire: {line}")
                layer, width, shape, x_text, y_text, rest = match.groups()
                end = END_POINT.match(rest)
                if not end:
                    if not VIA_NAME.match(rest):
                        fail(f"{path}: unparsed special wire end: {line}")
                    continue
                if shape != "STRIPE" or int(width) == 0:
                    continue
                x1, y1 = int(x_text), int(y_text)
                x2 = x1 if end.group(1) == "*" else int(end.group(1))
                y2 = y1 if end.group(2) == "*" else int(end.group(2))
                if y1 == y2:
                    straps.append((layer, net, int(width), "EW", y1, min(x1, x2), max(x1, x2)))
                elif x1 == x2:
                    straps.append((layer, net, int(width), "NS", x1, min(y1, y2), max(y1, y2)))
                else:
                    fail(f"{path}: diagonal special wire: {line}")
    if units is None:
        fail(f"{path} has no UNITS line")
    if not parsed:
        fail(f"{path} has no SPECIALNETS section")
    nets = {strap[1] for strap in straps}
    for name in ("VDD", "VSS"):
        if name not in nets:
            fail(f"{path} has no straps on {name}")
    boxes = []
    for name, master, x_text, y_text, orient in blocks:
        width, height = block_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x_text) / units, int(y_text) / units
        boxes.append((master, x, y, x + width, y + height))
    print(f"power grid: {path}: {len(straps)} straps, {len(boxes)} blocks", file=sys.stderr)
    return units, straps, boxes


# name the block master under a strap, or None where it leaves the blocks
# A strap counts as the block's where its midpoint lies over the block and
# it runs no more than a micron past either edge, since the outermost
# straps of some memories stand a little past their edges.
def covering_master(strap, units, boxes):
    layer, net, width, direction, centre, low, high = strap
    middle = (low + high) / 2 / units
    x, y = (middle, centre / units) if direction == "EW" else (centre / units, middle)
    for master, left, bottom, right, top in boxes:
        if not (left <= x <= right and bottom <= y <= top):
            continue
        start, stop = (left, right) if direction == "EW" else (bottom, top)
        if low / units >= start - 1.0 and high / units <= stop + 1.0:
            return master
    return None


# sort the straps of one level into patterns
# Straps of one layer, net, width and span form a run. Runs are taken
# largest first, and a run whose centres all fall on an earlier pattern's
# pitch and phase joins it. Other runs that lie over blocks of one master
# are grouped by that master, since each block carries its own straps, and
# the rest start a pattern at their most common spacing.
def patterns(units, straps, boxes):
    runs = collections.defaultdict(list)
    for strap in straps:
        runs[(strap[0], strap[1], strap[2], strap[3], strap[5], strap[6])].append(strap)
    found = collections.OrderedDict()
    for key in sorted(runs, key=lambda key: (-len(runs[key]), key)):
        members = sorted(runs[key], key=lambda strap: strap[4])
        centres = [strap[4] for strap in members]
        spacings = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
        kind = key[:4]
        for name in found:
            if name[0] == "grid" and name[1:5] == kind and all(centre % name[5] == name[6] for centre in centres):
                break
        else:
            masters = {covering_master(strap, units, boxes) for strap in members}
            if len(masters) == 1 and None not in masters:
                name = ("over",) + kind + (masters.pop(),)
            elif spacings:
                pitch = spacings.most_common(1)[0][0]
                name = ("grid",) + kind + (pitch, centres[0] % pitch)
            else:
                name = ("other",) + kind
        entry = found.setdefault(name, {"straps": [], "spacings": collections.Counter()})
        entry["straps"].extend(members)
        entry["spacings"].update(spacings)
    return found


# format a length in microns without trailing zeros
def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# write the rows of one level, largest patterns first within each layer and net
def level_rows(level, units, straps, boxes):
    rows = []
    found = patterns(units, straps, boxes)
    order = sorted(found.items(), key=lambda item: (item[0][1], item[0][2], item[0][0] != "grid",
                                                     -len(item[1]["straps"])))
    for name, entry in order:
        kind, layer, net, width, direction = name[:5]
        members = entry["straps"]
        centres = sorted({strap[4] for strap in members})
        spacings = entry["spacings"]
        if kind == "grid":
            pitch = microns(name[5], units)
            where = "across the core"
            first = microns(centres[0], units)
        elif kind == "over":
            common = spacings.most_common(1)[0][0] if spacings else 0
            share = spacings[common] / max(1, sum(spacings.values()))
            pitch = microns(common, units) + ("" if share > 0.9 else " (mostly)")
            where = f"over each ``{name[5]}``"
            first = "on its own straps"
        else:
            pitch = "none"
            where = "single strap"
            first = ", ".join(microns(centre, units) for centre in centres[:3])
        rows.append([level, layer, net, DIRECTIONS[direction], microns(width, units), pitch, first,
                     str(len(members)), where])
    return rows


# lay the rows out as a simple reStructuredText table
def table(rows):
    header = ["Level", "Layer", "Net", "Direction", "Width", "Pitch", "First centre", "Straps", "Where"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the blocks placed in the levels")
    parser.add_argument("--run", required=True)
    parser.add_argument("--into", help="document whose generated table is replaced")
    args = parser.parse_args()

    block_sizes = read_block_sizes(args.lef)
    rows = []
    for level, path in args.level:
        units, straps, boxes = read_def(path, block_sizes)
        rows.extend(level_rows(level, units, straps, boxes))
    text = (f"{START}.\n\n"
            f"The straps of both levels as ``scripts/power_grid_table.py`` (``make power-grid-table``) "
            f"measured them in the final layouts of run ``{args.run}``:\n\n" + table(rows) + f"\n\n{END}\n")
    print(text, end="")

    # replace the table between its two comments in the document
    if args.into:
        with open(args.into) as handle:
            document = handle.read()
        first = document.find(START)
        last = document.find(END)
        if first < 0 or last < first:
            fail(f"{args.into} has no table of make power-grid-table to replace")
        with open(args.into, "w") as handle:
            handle.write(document[:first] + text + document[last + len(END) + 1:])
        print(f"power grid: {len(rows)} rows written into {args.into}", file=sys.stderr)


if __name__ == "__main__":
    main()
