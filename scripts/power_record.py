#!/usr/bin/env python3
# Power, drop and feed of the stream beside the whole run

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drop_summary  # noqa: E402
import power_breakdown  # noqa: E402

WINDOWS = ["stream", "whole"]
HEADINGS = {"stream": "Stream", "whole": "Whole run"}
BUMP_NAME = re.compile(r"^bump r(\d+) c(\d+)$")
POWER_START = ".. The power tables below are written by make power-record"
POWER_END = ".. End of the power tables written by make power-record."
FEED_START = ".. The feed table below is written by make power-record"
FEED_END = ".. End of the feed table written by make power-record."


class RecordError(Exception):
    pass


def progress(message):
    print(f"power record: {message}", file=sys.stderr, flush=True)


# lay rows out as a simple reStructuredText table
def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return "" if value is None else f"{value:.3f}"


# check that each pair of folders was taken over its own window
# Sign-off's workload_ns is the length of the window that it averaged, so
# the stream's must be the bench's window and the whole run's the run.
def check_windows(levels, activity):
    start, end = activity["workload_start_ns"], activity["workload_end_ns"]
    whole_ns = activity["whole_cycles"] * activity["period_ns"]
    for level, windows in levels.items():
        for window, result in windows.items():
            figures = result["power"]["report"]["figures"]
            length = figures.get("workload_ns")
            if not isinstance(length, (int, float)):
                raise RecordError(f"the {window} report of {level} has no figure workload_ns")
            for name, value in (("bench_workload_start_ns", start), ("bench_workload_end_ns", end)):
                if name in figures and figures[name] != value:
                    raise RecordError(f"the {window} report of {level} gives {name} {figures[name]:g}, "
                                      f"the bench run {value}")
            expected = end - start if window == "stream" else whole_ns
            if abs(length - expected) > 0.01 * expected:
                raise RecordError(f"the {window} report of {level} averages {length:g} ns, and the {window} "
                                  f"window of the bench run is {expected:g} ns long")
            result["window_ns"] = length


def power_rows(levels):
    rows = []
    for level, windows in levels.items():
        results = [windows[window]["power"] for window in windows]
        stream = results[0]
        if "whole" in windows:
            whole = windows["whole"]["power"]
            labels = [item[0] for item in stream["rows"]]
            if labels != [item[0] for item in whole["rows"]] or stream["count"] != whole["count"]:
                raise RecordError(f"the two runs of {level} are not of one layout: their parts or instances differ")
            for first, second in zip(stream["rows"], whole["rows"]):
                if first[1] != second[1]:
                    raise RecordError(f"the two runs of {level} count {first[1]} and {second[1]} of {first[0]}")
        for index, first in enumerate(stream["rows"]):
            if first[0] == "fill and tap cells":
                continue
            rows.append([level, first[0], f"{first[1]:,}"] + [mw(result["rows"][index][5]) for result in results])
        rows.append([level, "sign-off's power_mw", ""] + [mw(result["power"]) for result in results])
        if any(result["estimated"] for result in results):
            rows.append([level, "counted once, without the estimates", ""] + [mw(result["once"]) for result in results])
    return rows


def unit_rows(result_stream, result_whole=None):
    units_stream = result_stream["units"]
    units_whole = result_whole["units"] if result_whole else {}
    rows = []
    for unit in sorted(set(units_stream) | set(units_whole), key=lambda key: -units_stream.get(key, [0, 0])[1]):
        first = units_stream.get(unit, [0, 0.0, 0, 0.0])
        if not result_whole:
            rows.append([unit, f"{first[0]:,}", mw(first[1]), f"{first[2]:,}", mw(first[3])])
            continue
        second = units_whole.get(unit, [0, 0.0, 0, 0.0])
        if first[0] != second[0] or first[2] != second[2]:
            raise RecordError(f"the two runs count other registers or gates in {unit}")
        rows.append([unit, f"{first[0]:,}", mw(first[1]), mw(second[1]), f"{first[2]:,}", mw(first[3]),
                     mw(second[3])])
    return rows


def place(entry):
    return f"{entry['instance']}, {entry['layer']} ({entry['x']:.3f}, {entry['y']:.3f})"


def drop_rows(levels):
    rows = []
    for level, windows in levels.items():
        for rail in drop_summary.RAILS:
            row = [level, rail]
            for window in windows:
                entry = windows[window]["drop"]["rails"][rail]
                row += [f"{entry['drop_mv']:.2f}", f"{entry['drop_pct']:.3f}", place(entry)]
            rows.append(row)
    return rows


def feed_rows(levels):
    rows = []
    for level, windows in levels.items():
        for rail in drop_summary.RAILS:
            entries = [windows[window]["drop"]["rails"][rail] for window in windows]
            stream = entries[0]
            if "whole" in windows:
                whole = windows["whole"]["drop"]["rails"][rail]
                names = [group["name"] for group in stream["groups"]]
                if names != [group["name"] for group in whole["groups"]]:
                    raise RecordError(f"the two runs of {level} feed {rail} at other points")
            row = [level, rail, f"{stream['feeds']} {stream['feed_kind']}s"]
            for entry in entries:
                largest = max(entry["groups"], key=lambda group: group["current"])
                where = largest["name"] if largest["x"] is None else \
                    f"{largest['name']} ({largest['x']:.1f}, {largest['y']:.1f})"
                row += [f"{entry['feed_min_ma']:.3f}", f"{entry['feed_mean_ma']:.3f}", f"{entry['feed_max_ma']:.3f}",
                        where, f"{entry['feed_total_ma']:.2f}"]
            rows.append(row)
    return rows


# list every bump of the top by row and column, with a total of each net
def bump_rows(windows):
    bumps = []
    totals = {}
    for rail in drop_summary.RAILS:
        groups = [windows[window]["drop"]["rails"][rail]["groups"] for window in windows]
        for entries in zip(*groups):
            bump = entries[0]
            match = BUMP_NAME.match(bump["name"])
            if not match:
                raise RecordError(f"the top's {rail} feed '{bump['name']}' is no bump of the plan")
            currents = [entry["current"] * 1e3 for entry in entries]
            bumps.append((int(match.group(1)), int(match.group(2)), bump["x"], bump["y"], rail, bump["points"],
                          currents))
            total = totals.setdefault(rail, [0, [0.0] * len(currents)])
            total[0] += bump["points"]
            total[1] = [sum(pair) for pair in zip(total[1], currents)]
    rows = [[str(row), str(column), f"{x:.3f}", f"{y:.3f}", rail, str(points)] + [f"{value:.3f}" for value in currents]
            for row, column, x, y, rail, points, currents in sorted(bumps, key=lambda bump: bump[:2])]
    for rail, (points, currents) in totals.items():
        rows.append(["total", "", "", "", rail, str(points)] + [f"{value:.3f}" for value in currents])
    return rows


# pair each SRAM of the bench's count with its macro in the instance tables
def memory_rows(activity, stream, whole=None):
    rows = []
    memories = [row for row in activity["rows"] if row["group"] == "SRAM enable"]
    if not memories:
        raise RecordError("the activity has no SRAM enables")
    for memory in memories:
        found = [name for name in stream["instances"] if name.startswith(memory["name"] + ".")]
        if len(found) != 1 or (whole and found[0] not in whole["instances"]):
            raise RecordError(f"the instance tables hold no single macro in {memory['name']}")
        cell, stream_mw = stream["instances"][found[0]]
        row = [memory["name"], cell, f"{memory['stream']:,}",
               f"{100 * memory['stream'] / activity['stream_cycles']:.2f}", mw(stream_mw)]
        if whole:
            row += [f"{memory['whole']:,}", f"{100 * memory['whole'] / activity['whole_cycles']:.2f}",
                    mw(whole["instances"][found[0]][1])]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stream", nargs=2, required=True, metavar=("TILE", "TOP"),
                        help="sign-off folders of both levels over the stream")
    parser.add_argument("--whole", nargs=2, metavar=("TILE", "TOP"),
                        help="sign-off folders of both levels over the whole run; without them the tables hold "
                        "the stream alone")
    parser.add_argument("--stream-run", help="name of the stream runs in the tables")
    parser.add_argument("--whole-run", help="name of the whole-run runs in the tables")
    parser.add_argument("--tile-config", default="signoff/dpd_tile.toml")
    parser.add_argument("--top-config", default="signoff/dpd_top.toml")
    parser.add_argument("--tile-limits", default="signoff/dpd_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/dpd_top.limits.toml")
    parser.add_argument("--bump-plan", default="flow/top/config.tcl")
    parser.add_argument("--activity", required=True, help="counts of make workload-activity (JSON)")
    parser.add_argument("--out", required=True, help="folder for the full feed table and the tables")
    parser.add_argument("--into", help="document whose generated tables are replaced")
    args = parser.parse_args()

    try:
        folders = {"stream": args.stream, "whole": args.whole}
        windows = [window for window in WINDOWS if folders[window]]
        names = {"stream": args.stream_run or os.path.basename(os.path.normpath(args.stream[1]))}
        if args.whole:
            names["whole"] = args.whole_run or os.path.basename(os.path.normpath(args.whole[1]))
            if args.into and not (args.stream_run and args.whole_run):
                raise RecordError("a record written into a document needs the names of both runs")
        elif args.whole_run:
            raise RecordError("--whole-run names a whole run, and no --whole folders are given")
        elif args.into and not args.stream_run:
            raise RecordError("a record written into a document needs the name of the stream run")

        # read the power and drop of each level over each window
        levels = {"dpd_tile": {}, "dpd_top": {}}
        for window in windows:
            tile, top = folders[window]
            progress(f"reading the {window} runs {tile} and {top}")
            levels["dpd_tile"][window] = {
                "power": power_breakdown.breakdown(tile, args.tile_limits, []),
                "drop": drop_summary.summarize(tile, args.tile_config)}
            levels["dpd_top"][window] = {
                "power": power_breakdown.breakdown(top, args.top_limits,
                                                   [f"dpd_tile={os.path.join(tile, 'report.json')}"]),
                "drop": drop_summary.summarize(top, args.top_config, args.bump_plan)}

        # read the bench's counts and check the windows against them
        if not os.path.isfile(args.activity):
            raise RecordError(f"{args.activity} is missing")
        with open(args.activity) as handle:
            activity = json.load(handle)
        check_windows(levels, activity)
        tops = levels["dpd_top"]

        # build the tables
        lengths = (f"The stream is run ``{names['stream']}``, {tops['stream']['window_ns']:,.0f} ns from "
                   f"``workload_start_ns`` {activity['workload_start_ns']} to ``workload_end_ns`` "
                   f"{activity['workload_end_ns']} ({activity['stream_cycles']:,} ``clk`` cycles).")
        if args.whole:
            lengths += (f" The whole run is run ``{names['whole']}``, {tops['whole']['window_ns']:,.0f} ns "
                        f"({activity['whole_cycles']:,} ``clk`` cycles after the reset).")
        headings = [HEADINGS[window] for window in windows]
        whole_power = tops["whole"]["power"] if args.whole else None
        power = table(["Level", "Part", "Instances"] + [f"{heading} mW" for heading in headings], power_rows(levels))
        units = table(["Unit of ``dpd_top``", "Registers"] + [f"{heading} mW" for heading in headings] + ["Gates"]
                      + [f"{heading} mW" for heading in headings], unit_rows(tops["stream"]["power"], whole_power))
        drops = table(["Level", "Rail"] + [f"{heading} {column}" for heading in headings
                                           for column in ("mV", "%", "peak")], drop_rows(levels))
        memories = table(["Memory", "Master", "Stream enabled", "%", "Liberty mW"]
                         + (["Whole run enabled", "%", "Liberty mW"] if args.whole else []),
                         memory_rows(activity, tops["stream"]["power"], whole_power))
        feeds = table(["Level", "Rail", "Feeds"] + [column for heading in headings for column in
                                                    (f"{heading} min mA", "Mean", "Max", "Max at", "Total")],
                      feed_rows(levels))
        bumps = table(["Row", "Column", "x um", "y um", "Net", "Feed points"]
                      + [f"{heading} mA" for heading in headings], bump_rows(tops))
    except (RecordError, power_breakdown.BreakdownError, drop_summary.DropError) as error:
        print(f"power record: FAILED, {error}")
        sys.exit(1)

    # write the full feed table
    os.makedirs(args.out, exist_ok=True)
    feed_path = os.path.join(args.out, "feeds.tsv")
    with open(feed_path, "w") as handle:
        handle.write("level\trail\tfeed\tx_um\ty_um\tpoints\t" + "\t".join(f"{window}_ma" for window in windows)
                     + "\n")
        for level, results in levels.items():
            for rail in drop_summary.RAILS:
                groups = zip(*[results[window]["drop"]["rails"][rail]["groups"] for window in windows])
                for entries in groups:
                    stream = entries[0]
                    x = "" if stream["x"] is None else f"{stream['x']:.3f}"
                    currents = "\t".join(f"{entry['current'] * 1e3:.6f}" for entry in entries)
                    handle.write(f"{level}\t{rail}\t{stream['name']}\t{x}\t{stream['y']:.3f}\t{stream['points']}\t"
                                 f"{currents}\n")

    # print the tables
    runs = " and ".join(f"``{names[window]}``" for window in windows)
    source = (f"as ``scripts/power_record.py`` (``make power-record``) read them from sign-off's reports, "
              f"instance tables and drop files of run{'s' if args.whole else ''} {runs}")
    power_text = (f"{POWER_START}.\n\nPower, drop and memory enables {source}. {lengths}\n\n{power}\n\n"
                  f"{units}\n\n{drops}\n\n{memories}\n\n{POWER_END}\n")
    feed_text = (f"{FEED_START}.\n\nCurrent at the feeds {source}. Each figure is in mA and sums the points of one "
                 f"bump of the top or of one pin strap of the tile:\n\n{feeds}\n\nYour grid must bring each bump of "
                 f"the plan the current in the table below. Rows count from the south and columns from the west, the "
                 f"centres are measured from the south-west corner of the macro, and the feed points are those under "
                 f"the bump's pad in ``signoff/dpd_top.toml``:\n\n{bumps}\n\n{FEED_END}\n")
    record_text = power_text + "\n" + feed_text
    print(record_text, end="")
    with open(os.path.join(args.out, "power_record.rst"), "w") as handle:
        handle.write(record_text)
    progress(f"full feed table written to {feed_path}")

    # replace the tables between their comments in the document
    if args.into:
        with open(args.into) as handle:
            document = handle.read()
        for start, end, text in ((POWER_START, POWER_END, power_text), (FEED_START, FEED_END, feed_text)):
            first = document.find(start)
            last = document.find(end)
            if first < 0 or last < first:
                print(f"power record: FAILED, {args.into} has no place for the tables of make power-record "
                      f"('{start}')")
                sys.exit(1)
            document = document[:first] + text + document[last + len(end) + 1:]
        with open(args.into, "w") as handle:
            handle.write(document)
        progress(f"tables written into {args.into}")


if __name__ == "__main__":
    main()
