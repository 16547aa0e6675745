#!/usr/bin/env python3
# Static drop and feed currents of one sign-off run

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

RAILS = ["VDD", "VSS"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
LAYER_NAME = re.compile(r"^[A-Za-z]\w*$")
SOURCE_LIST = re.compile(r"^set ::so::sources \[list (.*)\]$", flags=re.M)
SOURCE_BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
SOURCE_ENTRY = re.compile(r'\[list "[^"]*" \[list ')
ITEM_DROP = re.compile(r"([0-9.]+) mV at ")
PLAN_SETTING = re.compile(r"^set (bump_pitch|bump_pad|bump_margin|grid_m9_width) ([0-9.]+)\s*$", flags=re.M)

# The feed currents of a rail must add up to its power over the supply
# within this share.
FEED_TOLERANCE = 0.001


class DropError(Exception):
    pass


def progress(message):
    print(f"drop summary: {message}", file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise DropError(f"{path} is missing")
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise DropError(f"{path} can't be read: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_mv", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            raise DropError(f"{path} has no figure {name}")
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    return path, report, items


# read the feed points of a configuration and the files that it includes
def read_sources(path):
    sources = {}
    pending = [path]
    while pending:
        name = need(pending.pop(0))
        with open(name, "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise DropError(f"{name} can't be read: {error}")
        included = config.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for rail, points in config.get("power", {}).get("sources", {}).items():
            sources.setdefault(rail, []).extend(points)
    for rail in RAILS:
        if not sources.get(rail):
            raise DropError(f"{path} and its includes give no power sources for {rail}")
    return sources


# read the feed squares that sign-off placed at the points
# The solver holds every grid node inside a square at the supply, so the
# current that enters at a point is what flows out of its square.
def read_squares(path):
    with open(need(path)) as handle:
        match = SOURCE_LIST.search(handle.read())
    if not match:
        raise DropError(f"{path} holds no list of feed squares")
    squares = [(layer, int(x1) / 1000, int(y1) / 1000, int(x2) / 1000, int(y2) / 1000)
               for layer, x1, y1, x2, y2 in SOURCE_BOX.findall(match.group(1))]
    if len(squares) != len(SOURCE_ENTRY.findall(match.group(1))):
        raise DropError(f"{path} holds a feed square that can't be read")
    return squares


# pair each configured point with the square around it
def pair_points(rail, points, squares, path):
    if len(points) != len(squares):
        raise DropError(f"{path} feeds {rail} at {len(squares)} squares, the configuration at {len(points)} points")
    paired = []
    free = list(range(len(squares)))
    for layer, x, y in points:
        inside = [index for index in free if squares[index][0] == layer
                  and squares[index][1] <= x <= squares[index][3] and squares[index][2] <= y <= squares[index][4]]
        if not inside:
            raise DropError(f"{path} has no feed square at the {rail} point {layer} ({x}, {y})")
        free.remove(inside[0])
        paired.append((layer, x, y, squares[inside[0]]))
    return paired


def parse_float(text, path, number, line):
    try:
        value = float(text)
    except ValueError:
        raise DropError(f"{path} line {number} can't be read: {line.rstrip()}")
    if not math.isfinite(value):
        raise DropError(f"{path} line {number} can't be read: {line.rstrip()}")
    return value


def read_header(handle, path, expected):
    header = handle.readline().rstrip("\n").split(",")
    if header != expected:
        raise DropError(f"{path} line 1 is not the table's header: {','.join(header)}")


# find the worst terminal of a rail
def worst_drop(path, rail, supply):
    worst = None
    rows = 0
    with open(need(path)) as handle:
        read_header(handle, path, VOLTAGE_HEADER)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6 or not line.endswith("\n") or not LAYER_NAME.match(fields[2]):
                raise DropError(f"{path} line {number} can't be read: {line.rstrip()}")
            x, y, volts = (parse_float(text, path, number, line) for text in fields[3:6])
            drop = supply - volts if rail == "VDD" else volts
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0].replace("\\", ""), fields[1], fields[2], x, y)
    if not rows:
        raise DropError(f"{path} has no terminals")
    return worst, rows


# sum the current that leaves each feed square
def feed_currents(path, paired):
    grid = collections.defaultdict(list)
    for index, (_, _, _, (layer, x1, y1, x2, y2)) in enumerate(paired):
        for column in range(math.floor(x1 / 5), math.floor(x2 / 5) + 1):
            for row in range(math.floor(y1 / 5), math.floor(y2 / 5) + 1):
                grid[(layer, column, row)].append(index)

    def square_of(layer, x, y):
        for index in grid.get((layer, math.floor(x / 5), math.floor(y / 5)), ()):
            _, x1, y1, x2, y2 = paired[index][3]
            if x1 <= x <= x2 and y1 <= y <= y2:
                return index
        return None

    currents = [0.0] * len(paired)
    nodes = [0] * len(paired)
    rows = 0
    with open(need(path)) as handle:
        read_header(handle, path, CURRENT_HEADER)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7 or not line.endswith("\n") or not LAYER_NAME.match(fields[0]) \
                    or not LAYER_NAME.match(fields[3]):
                raise DropError(f"{path} line {number} can't be read: {line.rstrip()}")
            values = [parse_float(fields[index], path, number, line) for index in (1, 2, 4, 5, 6)]
            if values[4] < 0:
                raise DropError(f"{path} line {number} has a negative current: {line.rstrip()}")
            rows += 1
            first = square_of(fields[0], values[0], values[1])
            second = square_of(fields[3], values[2], values[3])
            if first is not None:
                nodes[first] += 1
            if second is not None:
                nodes[second] += 1
            if (first is None) == (second is None):
                continue
            currents[first if first is not None else second] += values[4]
    if not rows:
        raise DropError(f"{path} has no segments")
    for index, count in enumerate(nodes):
        if not count:
            layer, x, y, _ = paired[index]
            raise DropError(f"{path} has no grid node in the feed square at {layer} ({x}, {y})")
    return currents, rows


# read the bump plan of the layout flow
def read_plan(path):
    with open(need(path)) as handle:
        settings = {name: float(value) for name, value in PLAN_SETTING.findall(handle.read())}
    for name in ("bump_pitch", "bump_pad", "bump_margin", "grid_m9_width"):
        if name not in settings:
            raise DropError(f"{path} sets no {name}")
    return settings


# read the die's width and height from the layout that sign-off read
def read_die(path):
    units = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if units is None or not points:
                    raise DropError(f"{path} has a die area that can't be read: {line.strip()}")
                return (max(int(x) for x, _ in points) / units, max(int(y) for _, y in points) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise DropError(f"{path} has no die area")


# group feed points by the bump of the plan that they lie under
# The bumps stand on a grid of the pitch centred on the die, VDD where row
# and column add to an even number, and each feeds the straps of its net
# that its pad touches.
def group_by_bump(rail, paired, currents, plan, width, height):
    pitch, half = plan["bump_pitch"], plan["bump_pad"] / 2
    columns = int((width - 2 * plan["bump_margin"]) / pitch) + 1
    rows = int((height - 2 * plan["bump_margin"]) / pitch) + 1
    x_start = (width - (columns - 1) * pitch) / 2
    y_start = (height - (rows - 1) * pitch) / 2
    groups = collections.OrderedDict()
    for (layer, x, y, _), current in zip(paired, currents):
        column = round((x - x_start) / pitch)
        row = round((y - y_start) / pitch)
        centre_x, centre_y = x_start + column * pitch, y_start + row * pitch
        if abs(x - centre_x) > half + plan["grid_m9_width"] / 2 + 1e-6 or abs(y - centre_y) > half + 1e-6 \
                or not (0 <= column < columns and 0 <= row < rows):
            raise DropError(f"the {rail} point ({x}, {y}) lies under no bump of the plan")
        if ("VSS" if (row + column) % 2 else "VDD") != rail:
            raise DropError(f"the {rail} point ({x}, {y}) lies under a bump of the other net")
        entry = groups.setdefault((row, column), {"name": f"bump r{row} c{column}", "x": centre_x, "y": centre_y,
                                                  "points": 0, "current": 0.0})
        entry["points"] += 1
        entry["current"] += current
    return list(groups.values())


# group feed points by the east-west pin strap that they lie on
def group_by_strap(paired, currents):
    groups = collections.OrderedDict()
    for (layer, x, y, _), current in zip(paired, currents):
        entry = groups.setdefault((layer, y), {"name": f"{layer} strap y {y:.3f}", "x": None, "y": y,
                                               "points": 0, "current": 0.0})
        entry["points"] += 1
        entry["current"] += current
    return list(groups.values())


def summarize(folder, config, plan_path=None):
    report_path, report, items = read_report(folder)
    figures = report["figures"]
    power = figures["power_mw"]
    if figures["ir_drop_pct"] <= 0:
        raise DropError(f"{report_path} gives no drop")
    supply = round(figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100) / 1000
    progress(f"{report_path}: {power:.3f} mW at {supply:.3f} V")
    sources = read_sources(config)
    plan = read_plan(plan_path) if plan_path else None
    die = read_die(os.path.join(folder, "layout", "final.def")) if plan else None
    summary = {"name": report.get("name", os.path.basename(folder)), "folder": folder, "power_mw": power,
               "supply_v": supply, "rails": {}}
    expected = power / 1000 / supply
    for rail in RAILS:
        # read the worst terminal
        voltage_path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        progress(f"reading {voltage_path}")
        worst, terminals = worst_drop(voltage_path, rail, supply)
        drop_mv = worst[0] * 1000
        match = ITEM_DROP.search(items.get(f"drop/{rail}", ""))
        if not match:
            raise DropError(f"{report_path} has no drop of {rail}")
        if abs(float(match.group(1)) - drop_mv) > 0.006:
            raise DropError(f"{voltage_path} gives {drop_mv:.3f} mV of drop and {report_path} {match.group(1)} mV, "
                            f"so they are not of one run")

        # sum the current at each feed point and group it
        squares = read_squares(os.path.join(folder, "ir", f"{rail}.tcl"))
        paired = pair_points(rail, sources[rail], squares, os.path.join(folder, "ir", f"{rail}.tcl"))
        current_path = os.path.join(folder, "ir", f"{rail}.current.csv")
        progress(f"reading {current_path}")
        currents, segments = feed_currents(current_path, paired)
        if plan:
            groups = group_by_bump(rail, paired, currents, plan, *die)
        else:
            groups = group_by_strap(paired, currents)
        total = sum(currents)
        if abs(total - expected) > FEED_TOLERANCE * expected:
            raise DropError(f"the {rail} feeds of {folder} carry {total * 1e3:.4f} mA, and {power:.3f} mW at "
                            f"{supply:.3f} V needs {expected * 1e3:.4f} mA (tolerance {FEED_TOLERANCE:.1%})")
        values = [group["current"] * 1e3 for group in groups]
        summary["rails"][rail] = {
            "drop_mv": drop_mv, "drop_pct": 100 * worst[0] / supply, "instance": worst[1], "terminal": worst[2],
            "layer": worst[3], "x": worst[4], "y": worst[5], "terminals": terminals, "segments": segments,
            "points": len(paired), "feed_kind": "bump" if plan else "strap", "feeds": len(groups),
            "feed_min_ma": min(values), "feed_max_ma": max(values), "feed_mean_ma": sum(values) / len(values),
            "feed_total_ma": total * 1e3, "expected_ma": expected * 1e3, "groups": groups,
            "point_currents": [(layer, x, y, current * 1e3) for (layer, x, y, _), current in zip(paired, currents)],
        }
    return summary


def print_summary(summary, out=sys.stdout):
    print(f"static drop and feed of {summary['name']} ({summary['folder']}), {summary['power_mw']:.3f} mW "
          f"at {summary['supply_v']:.3f} V", file=out)
    print(f"{'Rail':<5}{'Drop mV':>9}{'Drop %':>8}  {'Layer':<6}{'x um':>10}{'y um':>10}  Instance", file=out)
    for rail, entry in summary["rails"].items():
        print(f"{rail:<5}{entry['drop_mv']:>9.3f}{entry['drop_pct']:>8.3f}  {entry['layer']:<6}{entry['x']:>10.3f}"
              f"{entry['y']:>10.3f}  {entry['instance']} ({entry['terminal']})", file=out)
    print(f"{'Rail':<5}{'Feeds':>7}{'Points':>8}{'Min mA':>9}{'Max mA':>9}{'Mean mA':>9}{'Total mA':>10}"
          f"{'Power/supply':>14}", file=out)
    for rail, entry in summary["rails"].items():
        print(f"{rail:<5}{entry['feeds']:>7}{entry['points']:>8}{entry['feed_min_ma']:>9.4f}{entry['feed_max_ma']:>9.4f}"
              f"{entry['feed_mean_ma']:>9.4f}{entry['feed_total_ma']:>10.4f}{entry['expected_ma']:>14.4f}", file=out)


def write_feeds(summary, path):
    with open(path, "w") as handle:
        handle.write("rail\tfeed\tx_um\ty_um\tpoints\tcurrent_ma\n")
        for rail, entry in summary["rails"].items():
            for group in entry["groups"]:
                x = "" if group["x"] is None else f"{group['x']:.3f}"
                handle.write(f"{rail}\t{group['name']}\t{x}\t{group['y']:.3f}\t{group['points']}\t"
                             f"{group['current'] * 1e3:.6f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its feed points")
    parser.add_argument("--bump-plan", help="layout settings with the bump plan; without it the points are "
                        "grouped by strap")
    parser.add_argument("--feeds", help="file for the current of every bump or strap")
    args = parser.parse_args()
    try:
        summary = summarize(args.folder, args.config, args.bump_plan)
    except DropError as error:
        print(f"drop summary: FAILED, {error}")
        sys.exit(1)
    print_summary(summary)
    if args.feeds:
        write_feeds(summary, args.feeds)
        progress(f"feed table written to {args.feeds}")
    totals = ", ".join(f"{rail} {entry['feed_total_ma']:.3f} mA" for rail, entry in summary["rails"].items())
    print(f"drop summary: feeds carry {totals}, within {FEED_TOLERANCE:.1%} of the power over the supply")


if __name__ == "__main__":
    main()
