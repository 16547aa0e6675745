#!/usr/bin/env python3
# Enable and load activity of the workload run

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Count the clk cycles in which each SRAM of dpd_top is enabled "
                                 "and each register group loads, in the bench run that gives power.")
parser.add_argument("--simulate", required=True, help="simulator hook that runs one bench case")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--design", default="design.json")
parser.add_argument("--monitor", default="tb/trace/dpd_top_activity.sv")
parser.add_argument("--run", default="+test=workload", help="plusargs of the run, as the design description lists them")
parser.add_argument("--out", default="build/trace/activity")
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--drop-figure", action="append", default=[], metavar="NAME",
                    help="leave the run's FIGURE NAME out of its log, to see the window check fail")
args = parser.parse_args()


def fail(message):
    print(f"workload activity: FAILED, {message}", flush=True)
    sys.exit(1)


# the run as make bench runs it
with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
if args.run not in (bench.get("plusargs") or []):
    fail(f"the bench has no run '{args.run}'")
period = design["clocks"][0]["period_ns"]
os.makedirs(args.out, exist_ok=True)
samples = os.path.join(args.out, "samples.txt")
log_path = os.path.join(args.out, "run.log")
for path in (samples, log_path):
    if os.path.exists(path):
        os.remove(path)
command = [args.simulate, bench["top"]]
for model in args.models:
    command += ["--lib", model]
command += list(dict.fromkeys(design["files"] + bench["files"] + [args.monitor]))
command += args.run.split() + [f"+period_ns={period}", f"+load_activity={samples}"]
print(f"workload activity: running '{args.run}'", flush=True)
with open(log_path, "w") as log:
    try:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, THREADS="1"),
                                timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s")
with open(log_path, errors="replace") as handle:
    log = handle.read()
for name in args.drop_figure:
    log = re.sub(rf"^FIGURE {name} .*\n", "", log, flags=re.M)
if status != 0 or not re.search(r"^BENCH PASS$", log, flags=re.M):
    fail(f"the run ended with exit {status} and no BENCH PASS (see {log_path})")

# read the stream window as the bench prints it for sign-off
printed = re.findall(r"^FIGURE (workload_(?:start|end)_ns) (\S+)$", log, flags=re.M)
figures = {}
for name, value in printed:
    if name in figures or not value.isdigit():
        fail(f"the run printed FIGURE {name} {value}, which gives no single window")
    figures[name] = int(value)
if set(figures) != {"workload_start_ns", "workload_end_ns"}:
    fail("the run printed no stream window (FIGURE workload_start_ns and workload_end_ns)")
if figures["workload_end_ns"] <= figures["workload_start_ns"]:
    fail(f"the stream window ends at {figures['workload_end_ns']} ns, before it starts")

# read the samples
if not os.path.exists(samples):
    fail(f"no samples in {samples}")
with open(samples) as handle:
    header = handle.readline().split()[4:]
    lines = handle.read().splitlines()
if not lines or not lines[-1].startswith("end "):
    fail("the samples are cut off")
rows = [line.split() for line in lines[:-1]]
if len(rows) != int(lines[-1].split()[1]) or not rows:
    fail("the samples hold a wrong number of cycles")
if any(len(row) != 4 or len(row[3]) != len(header) for row in rows):
    fail("a sample line does not match the header")

# count from the release of rst_n, and in the full-rate stream
release = next((index for index, row in enumerate(rows) if row[2] == "1"), None)
if release is None:
    fail("rst_n never rose")
after = rows[release:]
if any(row[2] != "1" for row in after):
    fail("rst_n fell again after its release; the count assumes one reset")
start_ps, end_ps = figures["workload_start_ns"] * 1000, figures["workload_end_ns"] * 1000
stream = [row for row in after if start_ps <= int(row[1]) < end_ps]
if not stream or int(after[-1][1]) < end_ps:
    fail("the stream window does not lie within the run after reset")
for row in after:
    if "x" in row[3] or "z" in row[3]:
        fail(f"an unknown enable or load in cycle {row[0]}")

# write the table
groups = ["SRAM enable"] * 12 + ["FIFO load"] * 8 + ["table write"] * 8 + ["take"] * 2 + ["result load"] * 8
if len(groups) != len(header):
    fail(f"the samples have {len(header)} columns, the table expects {len(groups)}")
table = [
    f"Enable and load activity of the bench run '{args.run}'",
    f"Written by make workload-activity (scripts/workload_activity.py) from {os.path.basename(samples)}.",
    f"Whole run: {len(after)} clk cycles from the release of rst_n at cycle {after[0][0]} to the end of the run.",
    f"Stream: {len(stream)} clk cycles from workload_start_ns {figures['workload_start_ns']} "
    f"to workload_end_ns {figures['workload_end_ns']}.",
    "",
    f"{'Group':<12} {'Instance or register':<38} {'Whole run':>12} {'%':>7} {'Stream':>8} {'%':>7}",
    "-" * 89,
]
counts = []
for index, name in enumerate(header):
    high = sum(row[3][index] == "1" for row in after)
    in_stream = sum(row[3][index] == "1" for row in stream)
    counts.append({"group": groups[index], "name": name, "whole": high, "stream": in_stream})
    table.append(f"{groups[index]:<12} {name:<38} {high:>12} {100 * high / len(after):>6.2f}% "
                 f"{in_stream:>8} {100 * in_stream / len(stream):>6.2f}%")
with open(os.path.join(args.out, "workload_activity.txt"), "w") as handle:
    handle.write("\n".join(table) + "\n")

# keep the counts for the power record
with open(os.path.join(args.out, "workload_activity.json"), "w") as handle:
    json.dump({"run": args.run, "period_ns": period, "workload_start_ns": figures["workload_start_ns"],
               "workload_end_ns": figures["workload_end_ns"], "whole_cycles": len(after),
               "stream_cycles": len(stream), "rows": counts}, handle, indent=1)
print("\n".join(table))
print(f"workload activity: written to {os.path.join(args.out, 'workload_activity.txt')} and workload_activity.json")
