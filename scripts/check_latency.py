#!/usr/bin/env python3
# Latency check over every bench run

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser(description="Judge the latency figure of every bench run.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--limits", default="signoff/dpd_top.limits.toml")
parser.add_argument("--package", default="rtl/dpd_pkg.sv")
parser.add_argument("--logs", required=True, help="folder of run logs, one NAME.log a run")
parser.add_argument("--simulate", help="simulator hook: run the bench into the log folder first")
parser.add_argument("--models", nargs="*", default=[])
args = parser.parse_args()

# fixed latency from the package, limit from the sign-off goals
with open(args.package) as handle:
    latency = int(re.search(r"LATENCY\s*=\s*(\d+)", handle.read()).group(1))
with open(args.limits, "rb") as handle:
    goals = tomllib.load(handle).get("goal", [])
limit = next(goal["max"] for goal in goals if goal["figure"] == "bench_max_latency_cycles")
print(f"latency: L = {latency}, limit {limit} cycles")

# runs of the bench, named by their plusargs as sign-off names them
with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
runs = {",".join(word.lstrip("+") for word in entry.split()): entry for entry in bench.get("plusargs") or [""]}

# run the bench, one log a run
if args.simulate:
    os.makedirs(args.logs, exist_ok=True)
    sources = list(dict.fromkeys(design["files"] + bench["files"]))
    period = design["clocks"][0]["period_ns"]
    for name, entry in runs.items():
        command = [args.simulate, bench["top"]]
        for model in args.models:
            command += ["--lib", model]
        command += sources + entry.split() + [f"+period_ns={period}"]
        print(f"latency: running '{name}'", flush=True)
        with open(os.path.join(args.logs, f"{name}.log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

# read the figure of each run
# Sign-off names its logs run.NAME.log.
logs = {re.sub(r"^run\.", "", os.path.basename(path)[:-4]): path
        for path in glob.glob(os.path.join(args.logs, "**", "*.log"), recursive=True)}
figures = {}
misses = 0
for name in runs:
    path = logs.get(name)
    if not path:
        print(f"  MISS  {name:<16} no log in {args.logs}")
        misses += 1
        continue
    with open(path, errors="replace") as handle:
        values = [int(value) for value in re.findall(r"^FIGURE latency_cycles (\d+)", handle.read(), flags=re.M)]
    if len(values) != 1:
        print(f"  MISS  {name:<16} printed {len(values)} latency figures")
        misses += 1
        continue
    figures[name] = values[0]
    ok = values[0] == latency
    print(f"  {'ok' if ok else 'MISS':<5} {name:<16} {values[0]} cycles")
    misses += not ok

# judge the largest figure against L and the limit
if figures:
    largest = max(figures.values())
    ok = largest <= limit
    print(f"  {'ok' if ok else 'MISS':<5} largest latency {largest} cycles (L = {latency}, limit {limit})")
    misses += not ok
else:
    print("  MISS  no run printed a latency figure")
    misses += 1
if misses:
    print("latency: FAILED")
    sys.exit(1)
print(f"latency: passed, {len(figures)} runs")
