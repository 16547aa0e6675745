#!/usr/bin/env python3
# Power at the workload by part

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")

# Hold buffers, tree buffers and repair buffers are told apart by the names
# that the layout flow gives them, since their masters are the same.
HOLD_NAME = re.compile(r"^hold[0-9]+$")
TREE_NAME = re.compile(r"^clk(buf|inv|load)_")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|split|wire|input|output)[0-9]+$")

CELL_PARTS = [
    ("registers", "registers"),
    ("tree", "clock tree buffers"),
    ("gates", "clock gates"),
    ("hold", "hold buffers"),
    ("repair", "repair and port buffers"),
    ("logic", "logic"),
    ("physical", "fill and tap cells"),
]

BLOCK_NOTE = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} can't be read: {error}")


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def classify(name, cell):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if CLOCK_GATE_CELL.match(cell):
        return "gates"
    if REGISTER_CELL.match(cell):
        return "registers"
    if HOLD_NAME.match(name):
        return "hold"
    if TREE_NAME.match(name):
        return "tree"
    if REPAIR_NAME.match(name):
        return "repair"
    return "logic"


# sum the instance table by part
def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1 is not the table's header: {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not line.endswith("\n"):
                fail(f"{path} line {number} can't be read: {line.rstrip()}")
            name, cell = fields[:2]
            try:
                watts = [float(value) for value in fields[2:5]]
            except ValueError:
                fail(f"{path} line {number} can't be read: {line.rstrip()}")
            part = classify(name, cell) if STANDARD_CELL.search(cell) else None
            sums = macros[cell] if part is None else parts[part]
            if part is None:
                instances[name.replace("\\", "")] = (cell, sum(watts) * 1e3)
            sums[0] += 1
            for index, value in enumerate(watts):
                sums[index + 1] += value * 1e3
            if part in ("registers", "gates"):
                unit = units[name.split(".")[0] if "." in name else "top level"]
                offset = 0 if part == "registers" else 2
                unit[offset] += 1
                unit[offset + 1] += sum(watts) * 1e3
    return parts, macros, units, instances


def row(label, count, internal, switching, leakage, total, grand):
    share = 100 * total / grand if grand else 0.0
    values = [internal, switching, leakage]
    text = "".join(f"{value:>11.3f}" if value is not None else f"{'':>11}" for value in values)
    return f"{label:<36}{count:>10}{text}{total:>11.3f}{share:>8.1f}"


def breakdown(folder, limits, block_reports):
    # read the report and the limits
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    print(f"power breakdown: reading {report_path}", flush=True)
    report = read_json(report_path)
    power = figure(report, report_path, "power_mw")
    groups = {name: figure(report, report_path, f"{name}_power_mw")
              for name in ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]}
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if notes is None:
        fail(f"{report_path} has no power check")
    if not os.path.isfile(limits):
        fail(f"{limits} is missing")
    with open(limits, "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # read each hardened block's own figure
    blocks = {}
    for entry in block_reports:
        master, _, path = entry.partition("=")
        if not path:
            fail(f"--block {entry} is not MASTER=REPORT")
        block = read_json(path)
        names = [f"{part}_power_mw" for part in COMPONENTS] + ["power_mw"]
        blocks[master] = [figure(block, path, name) for name in names]
        print(f"power breakdown: {master} counts {blocks[master][3]:.3f} mW from {path}", flush=True)

    # check that each block counts with the figure that sign-off gave it here
    # A block's report of another run, or of another window, would change
    # the top's figure.
    # The note rounds the figure, so it is compared to its last digit.
    counted = {}
    for note in notes:
        match = BLOCK_NOTE.match(note)
        if match:
            counted[match.group(1)] = match.group(2)
    for master, text in counted.items():
        if master not in blocks:
            fail(f"{report_path} counts each {master} at {text} mW of its own run, and no --block gives that run")
        digits = len(text.partition(".")[2])
        if abs(blocks[master][3] - float(text)) > 0.5 * 10 ** -digits + 1e-9:
            fail(f"{report_path} counts each {master} at {text} mW, its block report gives "
                 f"{blocks[master][3]:.3f} mW, so the block report is not the one of this run")

    print(f"power breakdown: reading {table_path}", flush=True)
    parts, macros, units, instances = read_instances(table_path)

    # compare the table with the report's own sums
    # The report's internal, switching and leakage figures add up this table
    # alone, so a table cut short at a line's end fails here.
    table = [sum(sums[index] for sums in list(parts.values()) + list(macros.values())) for index in (1, 2, 3)]
    for name, value in zip(COMPONENTS, table):
        if abs(value - groups[name]) > 1e-3:
            fail(f"the table gives {value:.4f} mW of {name} power, the report {groups[name]:.4f} mW")

    # gather the rows
    rows = []
    for master in sorted(macros):
        count, internal, switching, leakage = macros[master]
        if master in blocks:
            own = blocks[master]
            if internal + switching + leakage:
                fail(f"{master} has power of its own in the table as well as its own run's figure")
            if master not in counted:
                fail(f"{report_path} does not say that {master} counts with its own run's figure")
            rows.append((f"{master}, own run", count, *[count * value for value in own]))
        else:
            rows.append((f"{master}, Liberty", count, internal, switching, leakage, internal + switching + leakage))
    for master in sorted(macros):
        if master in estimates and master not in blocks:
            count = macros[master][0]
            rows.append((f"{master}, limits' estimate", count, None, None, None, count * float(estimates[master])))
    for key, label in CELL_PARTS:
        count, internal, switching, leakage = parts[key]
        rows.append((label, count, internal, switching, leakage, internal + switching + leakage))
    total = sum(item[5] for item in rows)
    if abs(total - power) > 0.005:
        fail(f"the parts add to {total:.3f} mW and sign-off's figure is {power:.3f} mW")

    # memories by their Liberty and by the limits' estimates
    # Sign-off adds macro_mw to what Liberty gives each memory, so its figure
    # counts the memories twice. Counted once, the estimates are left out.
    liberty = sum(item[5] for item in rows if item[0].endswith(", Liberty"))
    own_runs = sum(item[5] for item in rows if item[0].endswith(", own run"))
    estimated = sum(item[5] for item in rows if item[0].endswith(", limits' estimate"))
    return {
        "name": report.get("name", folder), "folder": folder, "report": report, "power": power, "groups": groups,
        "notes": notes, "rows": rows, "total": total, "instances": instances, "units": units,
        "count": sum(sums[0] for sums in list(parts.values()) + list(macros.values())),
        "own_parts": {key: sum(parts[key][1:]) for key, _ in CELL_PARTS},
        "liberty": liberty, "own_runs": own_runs, "estimated": estimated, "once": total - estimated,
    }


def print_breakdown(result):
    power = result["power"]
    groups = result["groups"]
    own_parts = result["own_parts"]
    print(f"power breakdown of {result['name']} at the workload, mW")
    print(f"{'Part':<36}{'Instances':>10}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}{'Share %':>8}")
    for item in result["rows"]:
        print(row(*item, power))
    print(row("total of the parts", result["count"], None, None, None, result["total"], power))
    print(row("sign-off's power_mw", "", None, None, None, power, power))
    if result["estimated"]:
        print(row("counted once, without the estimates", "", None, None, None, result["once"], power))

    # compare with the groups of the report
    print("sign-off's groups against the parts, mW")
    print(f"  clock_power_mw {groups['clock']:.3f}: tree buffers and gates "
          f"{own_parts['tree'] + own_parts['gates']:.3f}")
    print(f"  sequential_power_mw {groups['sequential']:.3f}: registers {own_parts['registers']:.3f}")
    print(f"  combinational_power_mw {groups['combinational']:.3f}: hold, repair and port buffers and logic "
          f"{own_parts['hold'] + own_parts['repair'] + own_parts['logic']:.3f}")
    print(f"  macro_power_mw {groups['macro']:.3f}: macros' Liberty {result['liberty']:.3f}, blocks' own runs "
          f"{result['own_runs']:.3f}, limits' estimates {result['estimated']:.3f}")
    for note in result["notes"]:
        print(f"  note: {note}")

    # print the registers and clock gates of each unit
    units = result["units"]
    print("registers and clock gates by unit, mW")
    print(f"{'Unit':<28}{'Registers':>10}{'mW':>9}{'Gates':>7}{'mW':>9}")
    for unit in sorted(units, key=lambda key: -units[key][1]):
        registers, register_power, gates, gate_power = units[unit]
        print(f"{unit:<28}{registers:>10}{register_power:>9.3f}{gates:>7}{gate_power:>9.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--limits", required=True, help="the level's limits, for the memories' power estimates")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=REPORT",
                        help="sign-off report of a hardened block that the level instantiates")
    args = parser.parse_args()
    try:
        result = breakdown(args.folder, args.limits, args.block)
    except BreakdownError as error:
        print(f"power breakdown: FAILED, {error}")
        sys.exit(1)
    print_breakdown(result)
    print(f"power breakdown: {result['total']:.3f} mW in parts, sign-off's figure {result['power']:.3f} mW")


if __name__ == "__main__":
    main()
