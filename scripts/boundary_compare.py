#!/usr/bin/env python3
"""Boundary timing: flat timing of the top against timing over the tile's views."""

import argparse
import re
import sys

PIN = re.compile(r"^(?P<tile>[^/]+)/(?P<port>[A-Za-z0-9_]+)(\[\d+\])?$")


def fail(message):
    print(f"boundary timing: FAILED, {message}")
    sys.exit(1)


def read_pins(path):
    """Read one session's pins: name -> (direction, slack, port side, port time)."""
    pins = {}
    header = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            header = line[1:].split()
            continue
        fields = line.split("\t")
        if (len(fields) != 5 or not PIN.match(fields[0]) or fields[1] not in ("input", "output")
                or fields[3] not in ("-", "from", "to")):
            fail(f"{path} line {number} is not a pin line: {line!r}")
        name, direction, slack, side, time = fields
        try:
            pins[name] = (direction, None if slack == "none" else float(slack), side,
                          None if time == "-" else float(time))
        except ValueError:
            fail(f"{path} line {number} has no slack: {line!r}")
        if (side == "-") != (time == "-"):
            fail(f"{path} line {number} has a port side without its time: {line!r}")
    if header is None or len(header) != 4:
        fail(f"{path} has no session line")
    return header, pins


def read_paths(path):
    """Read one session's worst paths: (pin, startpoint, endpoint, slack)."""
    paths = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            paths.append((fields[0], fields[1], fields[2], float(fields[3])))
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not a path line: {line!r}")
    return paths


def group_of(name):
    match = PIN.match(name)
    return match["tile"], match["port"].split("_")[0]


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="folder of the flat session")
    parser.add_argument("--views", required=True, help="folder of the session over the views")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps by which the views may be kinder")
    parser.add_argument("--report", required=True, help="file for the full comparison")
    args = parser.parse_args()

    flat_session, flat = read_pins(f"{args.flat}/pins.tsv")
    views_session, views = read_pins(f"{args.views}/pins.tsv")
    if flat_session[:3] != views_session[:3]:
        fail(f"the sessions time different checks: {' '.join(flat_session[:3])} and {' '.join(views_session[:3])}")
    mode, check, corner = flat_session[:3]
    title = f"{mode} {check} at {corner}"
    print(f"boundary timing: {title}, {len(flat)} pins flat, {len(views)} over the views, "
          f"tolerance {args.tolerance:.1f} ps")

    # check that both sessions time the same pins
    faults = []
    for name in sorted(set(flat) ^ set(views)):
        faults.append(f"{name} is only in the {'flat' if name in flat else 'views'} session")
    for session, pins in (("flat", flat), ("views", views)):
        if not any(pin[1] is not None for pin in pins.values()):
            faults.append(f"the {session} session times no tile pin")

    # compare each pin; a positive difference means the views are kinder
    # Where the worst path starts or ends at a top port in both sessions, the
    # shift of that port's budget between the sessions is taken off, because
    # the budgets count from the mean clock arrival, which only flat timing
    # takes over the tiles' registers.
    kinder = []
    rows = {}
    shifts = []
    for name in sorted(set(flat) & set(views)):
        flat_direction, flat_slack, flat_side, flat_time = flat[name]
        views_direction, views_slack, views_side, views_time = views[name]
        if flat_direction != views_direction:
            faults.append(f"{name} is an {flat_direction} flat and an {views_direction} in the views")
        if flat_slack is None and views_slack is None:
            difference = None
        elif flat_slack is None:
            difference = float("-inf")
        elif views_slack is None:
            difference = float("inf")
        else:
            difference = views_slack - flat_slack
            if flat_side != "-" and flat_side == views_side:
                shift = flat_time - views_time if flat_side == "from" else views_time - flat_time
                if check == "hold":
                    shift = -shift
                shifts.append(f"  {name}: worst path {flat_side} a top port, views-flat {difference:.1f} ps, "
                              f"of which {shift:.1f} ps is the port budget's reference")
                difference -= shift
        if difference is not None and difference > args.tolerance:
            kinder.append((difference, name, flat_slack, views_slack))
        row = rows.setdefault(group_of(name), {"pins": 0, "untimed": 0, "flat": None, "views": None, "difference": None, "least": None})
        row["pins"] += 1
        if difference is None:
            row["untimed"] += 1
            continue
        for key, value in (("flat", flat_slack), ("views", views_slack)):
            if value is not None and (row[key] is None or value < row[key]):
                row[key] = value
        if row["difference"] is None or difference > row["difference"][0]:
            row["difference"] = (difference, name)
        if row["least"] is None or difference < row["least"]:
            row["least"] = difference

    # sum up each prefix over the tiles
    prefixes = {}
    for (tile, prefix), row in rows.items():
        total = prefixes.setdefault(prefix, {"pins": 0, "untimed": 0, "flat": None, "views": None, "difference": None, "least": None})
        total["pins"] += row["pins"]
        total["untimed"] += row["untimed"]
        for key in ("flat", "views"):
            if row[key] is not None and (total[key] is None or row[key] < total[key]):
                total[key] = row[key]
        if row["difference"] is not None and (total["difference"] is None or row["difference"][0] > total["difference"][0]):
            total["difference"] = row["difference"]
        if row["least"] is not None and (total["least"] is None or row["least"] < total["least"]):
            total["least"] = row["least"]

    def table(entries, label):
        lines = [f"{label:<20} {'pins':>5} {'untimed':>7} {'flat ps':>9} {'views ps':>9} {'diff min':>8} "
                 f"{'diff max':>8}  views kindest at"]
        for key, row in entries:
            difference, at = row["difference"] if row["difference"] else (None, "-")
            lines.append(f"{key:<20} {row['pins']:>5} {row['untimed']:>7} {show(row['flat']):>9} "
                         f"{show(row['views']):>9} {show(row['least']):>8} {show(difference):>8}  {at}")
        return lines

    summary = table(sorted(prefixes.items()), "prefix")
    if shifts:
        summary += ["port paths, judged without the shift of their budget:"] + shifts
    detail = table(sorted((f"{tile}/{prefix}_", row) for (tile, prefix), row in rows.items()), "tile and prefix")

    # worst paths across the boundary in each session
    paths = []
    for session, folder in (("flat", args.flat), ("views", args.views)):
        paths.append(f"worst paths across the boundary, {session}:")
        for pin, start, end, slack in read_paths(f"{folder}/paths.tsv"):
            paths.append(f"  {slack:8.1f}  {pin}  from {start}  to {end}")

    kinder.sort(reverse=True)
    for difference, name, flat_slack, views_slack in kinder:
        faults.append(f"{name}: views {show(views_slack)} ps against {show(flat_slack)} ps flat, "
                      f"kinder by {show(difference)} ps")

    if faults:
        verdict = f"boundary timing: FAILED, {title}, {len(faults)} faults"
    else:
        verdict = f"boundary timing: passed, {title}"
    with open(args.report, "w") as report:
        report.write(f"Boundary timing, {title}: flat {args.flat}, views {args.views}\n\n")
        report.write("\n".join(summary + [""] + detail + [""] + paths + [""]) + "\n")
        report.write("\n".join(faults + [verdict]) + "\n")
    print("\n".join(summary))
    for line in paths:
        print(line)
    for line in faults[:20]:
        print(f"  FAULT {line}")
    if len(faults) > 20:
        print(f"  ... {len(faults) - 20} more faults in {args.report}")
    print(verdict)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
