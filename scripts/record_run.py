#!/usr/bin/env python3
# Row of the run table

# Appends one run of a level and stage to runs/runs.csv, from the figures
# that the stage wrote and the overflow that global placement logged.
import argparse
import csv
import datetime
import os
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--commit", help="the commit that was built, where it was not the checkout")
args = parser.parse_args()

# read the stage figures
figures = {}
with open(args.figures) as handle:
    for line in handle:
        name, value = line.split()
        figures[name] = value

# read the overflow of global route where the stage gives it, else the
# final overflow of global placement
overflow = figures.get("overflow", "")
log = os.path.join(os.path.dirname(os.path.dirname(args.figures)), "gpl", "log.txt")
if not overflow and os.path.exists(log):
    found = re.findall(r"Final overflow:\s+([0-9.]+)", open(log).read())
    overflow = found[-1] if found else ""

# name the commit, marked when tracked files differ from it
commit = args.commit
if not commit:
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    if subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode:
        commit += "+changes"

columns = ["run", "date", "commit", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
           "area_um2"]
row = {
    "run": args.run,
    "date": datetime.date.today().isoformat(),
    "commit": commit,
    "level": args.level,
    "stage": args.stage,
    "wns_ps": figures.get("setup_ps", ""),
    "tns_ps": figures.get("tns_ps", ""),
    "hold_ps": figures.get("hold_ps", ""),
    "overflow": overflow,
    "drc": figures.get("drc", "not routed"),
    "area_um2": figures.get("cell_area_um2", ""),
}
new = not os.path.exists(args.table)
with open(args.table, "a", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    if new:
        writer.writeheader()
    writer.writerow(row)
print(f"record: {args.run} added to {args.table}")
