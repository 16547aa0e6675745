#!/usr/bin/env python3
# Port traces of dpd_top against a reference commit

import argparse
import concurrent.futures
import io
import json
import os
import re
import shutil
import subprocess
import sys
import tarfile

parser = argparse.ArgumentParser(description="Run every bench case on the current RTL and on the RTL of a "
                                 "reference commit, and compare the output ports of dpd_top cycle for cycle.")
parser.add_argument("--reference", required=True, help="commit whose RTL gives the reference traces")
parser.add_argument("--simulate", required=True, help="simulator hook that runs one bench case")
parser.add_argument("--models", nargs="*", default=[], help="models of the kit cells and memories")
parser.add_argument("--design", default="design.json")
parser.add_argument("--monitor", default="tb/trace/dpd_top_trace.sv")
parser.add_argument("--out", default="build/trace")
parser.add_argument("--runs", nargs="*", help="names of the runs to compare (default: every bench run)")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
parser.add_argument("--delay-valid", action="store_true",
                    help="compare a copy of the current RTL with out_valid[0] one cycle late")
args = parser.parse_args()


def fail(message):
    print(f"trace compare: FAILED, {message}", flush=True)
    sys.exit(1)


def run_name(entry):
    return re.sub(r"[^\w.=-]+", "_", entry.replace("+test=", "").strip(" +")) or "default"


# bench runs of the design description
with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
entries = {run_name(entry): entry for entry in bench.get("plusargs") or [""]}
if args.runs:
    unknown = [name for name in args.runs if name not in entries]
    if unknown:
        fail(f"no bench run is named {', '.join(unknown)}")
    entries = {name: entries[name] for name in args.runs}
os.makedirs(args.out, exist_ok=True)

# export the reference RTL as that commit's design description lists it
found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{args.reference}^{{commit}}"],
                       capture_output=True, text=True)
if found.returncode != 0:
    fail(f"{args.reference} is not a commit")
reference_commit = found.stdout.strip()
reference_design = json.loads(subprocess.run(["git", "show", f"{reference_commit}:design.json"],
                                             capture_output=True, text=True, check=True).stdout)
reference_root = os.path.join(args.out, "reference", "source")
shutil.rmtree(os.path.join(args.out, "reference"), ignore_errors=True)
os.makedirs(reference_root)
archive = subprocess.run(["git", "archive", "--format=tar", reference_commit, "--", *reference_design["files"]],
                         capture_output=True, check=True).stdout
with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
    tar.extractall(reference_root, filter="data")
print(f"trace: reference RTL of {reference_commit[:12]} in {reference_root}, "
      f"{len(reference_design['files'])} files", flush=True)

# the current RTL, or a copy with one output bit a cycle late
current_root = "."
if args.delay_valid:
    current_root = os.path.join(args.out, "delayed", "source")
    shutil.rmtree(os.path.join(args.out, "delayed"), ignore_errors=True)
    for name in design["files"]:
        os.makedirs(os.path.join(current_root, os.path.dirname(name)), exist_ok=True)
        shutil.copy(name, os.path.join(current_root, name))
    target = os.path.join(current_root, "rtl/output_stage.sv")
    with open(target) as handle:
        text = handle.read()
    edits = [
        ("    logic pop;\n", "    logic pop;\n    logic valid_early;\n"),
        ("      out_valid[a] <= release_copy[a] && early_rst_n;\n",
         "      valid_early <= release_copy[a] && early_rst_n;\n"
         "      out_valid[a] <= a == 0 ? valid_early : release_copy[a] && early_rst_n;\n"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"the delay edit found {text.count(old)} places of {old.strip()!r} in rtl/output_stage.sv, not one")
        text = text.replace(old, new)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"trace: current RTL copied to {current_root} with out_valid[0] one cycle late", flush=True)
sides = {
    "current": [os.path.join(current_root, name) for name in design["files"]],
    "reference": [os.path.join(reference_root, name) for name in reference_design["files"]],
}
for side in sides:
    shutil.rmtree(os.path.join(args.out, side, "runs"), ignore_errors=True)
    os.makedirs(os.path.join(args.out, side, "runs"))


# run one case of one side, from the project root as the bench reads tests/cases
def simulate(side, name):
    base = os.path.join(args.out, side, "runs", name)
    sources = list(dict.fromkeys(sides[side] + bench["files"] + [args.monitor]))
    command = [args.simulate, bench["top"]]
    for model in args.models:
        command += ["--lib", model]
    command += sources + entries[name].split() + [f"+period_ns={period}", f"+port_trace={base}"]
    environment = dict(os.environ, THREADS="1")
    with open(base + ".log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return side, name, None, f"time-out after {args.timeout} s"
    return side, name, read_run(base, status), None


# check that a run ended by its bench and read both traces
def read_run(base, status):
    with open(base + ".log", errors="replace") as handle:
        log = handle.read()
    if "BENCH FAIL: watchdog" in log:
        return {"problem": "time-out by the bench's watchdog"}
    verdicts = re.findall(r"^(BENCH PASS|BENCH FAIL)", log, flags=re.M)
    if not verdicts:
        return {"problem": f"crash, exit {status} without a bench verdict"}
    if status != 0 and verdicts[-1] == "BENCH PASS":
        return {"problem": f"crash, exit {status} after BENCH PASS"}
    result = {"verdict": verdicts[-1]}
    for domain in ("clk", "ring"):
        path = f"{base}.{domain}"
        if not os.path.exists(path):
            return {"problem": f"no {domain} trace"}
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
        if not lines or not lines[-1].startswith("end "):
            return {"problem": f"{domain} trace cut off"}
        cycles = int(lines[-1].split()[1])
        changes = [line.split() for line in lines[:-1]]
        if cycles == 0 or not changes:
            return {"problem": f"empty {domain} trace"}
        result[domain] = (cycles, changes)
    return result


# number of cycles in which two change lists hold different samples
def differing_cycles(reference, current):
    points = sorted({int(change[0]) for change in reference[1] + current[1]} | {reference[0], current[0]})
    held = {}
    count = 0
    lists = {"reference": iter(reference[1]), "current": iter(current[1])}
    pending = {side: next(changes, None) for side, changes in lists.items()}
    for start, end in zip(points, points[1:]):
        for side, changes in lists.items():
            while pending[side] is not None and int(pending[side][0]) <= start:
                held[side] = pending[side][1:]
                pending[side] = next(changes, None)
        if start >= min(reference[0], current[0]) or held.get("reference") != held.get("current"):
            count += end - start
    return count


# first difference of two change lists: cycle and fields
def difference(fields, reference, current):
    reference_cycles, reference_changes = reference
    current_cycles, current_changes = current
    for index in range(min(len(reference_changes), len(current_changes))):
        old, new = reference_changes[index], current_changes[index]
        if old != new:
            cycle = min(int(old[0]), int(new[0]))
            if old[0] != new[0]:
                old = reference_changes[index - 1] if int(old[0]) > cycle else old
                new = current_changes[index - 1] if int(new[0]) > cycle else new
            ports = [f"{field} {new[i + 1]} for {old[i + 1]}" for i, field in enumerate(fields)
                     if old[i + 1] != new[i + 1]]
            first = ", ".join(port if len(port) < 100 else port[:100] + "..." for port in ports)
            return f"{differing_cycles(reference, current)} cycles differ, first cycle {cycle}: {first}"
    if len(reference_changes) != len(current_changes):
        shorter = current_changes if len(current_changes) < len(reference_changes) else reference_changes
        longer = reference_changes if shorter is current_changes else current_changes
        return f"cycle {longer[len(shorter)][0]}: a change in one trace only"
    if reference_cycles != current_cycles:
        return f"{current_cycles} cycles for {reference_cycles}"
    return None


# run both sides of every case, at most JOBS at once
print(f"trace: {len(entries)} runs on both sides, {args.jobs} at a time", flush=True)
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = [pool.submit(simulate, side, name) for name in entries for side in ("reference", "current")]
    for job in concurrent.futures.as_completed(jobs):
        side, name, result, problem = job.result()
        result = result or {"problem": problem}
        results[side, name] = result
        if "problem" in result:
            print(f"trace: {side:<9} {name:<10} {result['problem']}", flush=True)
        else:
            print(f"trace: {side:<9} {name:<10} {result['verdict']}, {result['clk'][0]} clk and "
                  f"{result['ring'][0]} ring_clk cycles", flush=True)

# compare case by case
fields = {
    "clk": ["out_valid", "out_data", "scan_out", "ring_out_valid", "ring_out_data"],
    "ring": ["ring_out_valid", "ring_out_data"],
}
differ = []
broken = []
for name in entries:
    reference, current = results["reference", name], results["current", name]
    problems = [f"{side} {results[side, name]['problem']}" for side in ("reference", "current")
                if "problem" in results[side, name]]
    if not problems and reference["verdict"] != "BENCH PASS":
        problems.append(f"reference {reference['verdict']}")
    if problems:
        print(f"  ERROR {name:<10} {'; '.join(problems)}")
        broken.append(name)
        continue
    found = [f"{domain}: {text}" for domain in ("clk", "ring")
             if (text := difference(fields[domain], reference[domain], current[domain]))]
    if found:
        print(f"  DIFF  {name:<10} {'; '.join(found)} (current {current['verdict']})")
        differ.append(name)
    else:
        print(f"  same  {name:<10} {current['clk'][0]} clk and {current['ring'][0]} ring_clk cycles")

if differ:
    print(f"trace compare: FAILED, the traces of {len(differ)} runs differ ({', '.join(differ)})")
if broken:
    print(f"trace compare: FAILED, {len(broken)} runs gave no trace to compare ({', '.join(broken)})")
if differ or broken:
    sys.exit(1)
print(f"trace compare: passed, {len(entries)} runs equal to {reference_commit[:12]} cycle for cycle")
