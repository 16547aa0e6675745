#!/usr/bin/env python3
# Clock gates of the top against the same RTL with its gates open

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Run every bench case on the RTL as it is and on a copy in which "
                                 "each clock gate of the top's units passes its clock, and compare the state of "
                                 "those units and the outputs of dpd_top at every clk edge.")
parser.add_argument("--simulate", required=True, help="simulator hook that runs one bench case")
parser.add_argument("--models", nargs="*", default=[], help="models of the kit cells and memories")
parser.add_argument("--design", default="design.json")
parser.add_argument("--tile-design", default="designs/dpd_tile.json", help="the tile's files, left as they are")
parser.add_argument("--monitor", default="tb/gate/dpd_top_state_dump.sv")
parser.add_argument("--open-gate", default="tb/gate/clock_gate_open.sv", help="module that replaces the gates")
parser.add_argument("--out", default="build/gate/check")
parser.add_argument("--runs", nargs="*", help="names of the runs to compare (default: every bench run)")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
parser.add_argument("--keep-dumps", action="store_true", help="keep the dumps of runs that compare equal")
parser.add_argument("--narrow-gate", action="store_true",
                    help="check a copy of the RTL whose output FIFO gate is enabled by a push alone")
args = parser.parse_args()


def fail(message):
    print(f"gate check: FAILED, {message}", flush=True)
    sys.exit(1)


def run_name(entry):
    return re.sub(r"[^\w.=-]+", "_", entry.replace("+test=", "").strip(" +")) or "default"


# copy the design's files under a new root
def copy_files(files, source_root, root):
    shutil.rmtree(root, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(root, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(source_root, name), os.path.join(root, name))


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
if not os.path.exists(args.tile_design):
    fail(f"{args.tile_design} is missing, so the tile's files are unknown")
with open(args.tile_design) as handle:
    tile_files = set(json.load(handle)["files"])
os.makedirs(args.out, exist_ok=True)

# the RTL as it is, or a copy with one gate enable narrowed
gated_root = "."
if args.narrow_gate:
    gated_root = os.path.join(args.out, "narrowed", "source")
    copy_files(design["files"], ".", gated_root)
    target = os.path.join(gated_root, "rtl/output_stage_fifo.sv")
    with open(target) as handle:
        text = handle.read()
    old, new = "    .enable      (push || pop),\n", "    .enable      (push),\n"
    if text.count(old) != 1:
        fail(f"the narrowing edit found {text.count(old)} places of {old.strip()!r} in rtl/output_stage_fifo.sv, "
             "not one")
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"gate: RTL copied to {gated_root} with the FIFO entry gate enabled by push alone", flush=True)

# The capture logic's gate of release 1.1 and the output stage's result gates
# clock registers that load on every edge they pass, so their enables are the
# registers' load conditions and they stay shut in both builds; the
# memories' own gates are opened.
KEPT_GATES = {"capture_unit.sv": ("u_clock_gate",), "output_stage.sv": ("u_result_gate",)}
KEPT_SCOPES = ("u_capture_unit.u_clock_gate", "u_result_gate")

# open every gate of the top's units in a copy, and leave the tile's files alone
open_root = os.path.join(args.out, "open", "source")
copy_files(design["files"], gated_root, open_root)
opened = {}
for name in design["files"]:
    if name in tile_files:
        continue
    path = os.path.join(open_root, name)
    with open(path) as handle:
        text = handle.read()
    if re.search(r"\bICG\w*\s+\w+\s*\(", text):
        fail(f"{name} places a clock gate cell of the kit directly, which the copy cannot open")
    kept = KEPT_GATES.get(os.path.basename(name), ())
    text, count = re.subn(r"^(\s*)clock_gate(\s+)(\w+)(\s*\()",
                          lambda match: match.group(0) if match.group(3) in kept
                          else f"{match.group(1)}clock_gate_open{match.group(2)}{match.group(3)}{match.group(4)}",
                          text, flags=re.M)
    count -= sum(1 for instance in kept if re.search(rf"^\s*clock_gate\s+{instance}\s*\(", text, flags=re.M))
    for instance in kept:
        if not re.search(rf"^\s*clock_gate\s+{instance}\s*\(", text, flags=re.M):
            fail(f"{name} has no gate {instance} to keep")
    if count:
        opened[name] = count
        with open(path, "w") as handle:
            handle.write(text)
if not opened:
    fail("no clock gate was found in the top's units")
print(f"gate: {sum(opened.values())} gate instances opened in {open_root}: "
      + ", ".join(f"{os.path.basename(name)} {count}" for name, count in opened.items()), flush=True)

sides = {
    "gated": [os.path.join(gated_root, name) for name in design["files"]],
    "open": [os.path.join(open_root, name) for name in design["files"]] + [args.open_gate],
}
shutil.rmtree(os.path.join(args.out, "differences"), ignore_errors=True)
for side in sides:
    shutil.rmtree(os.path.join(args.out, side, "runs"), ignore_errors=True)
    os.makedirs(os.path.join(args.out, side, "runs"))


# run one case of one build, from the project root as the bench reads tests/cases
def simulate(side, name):
    base = os.path.join(args.out, side, "runs", name)
    sources = list(dict.fromkeys(sides[side] + bench["files"] + [args.monitor]))
    command = [args.simulate, bench["top"]]
    for model in args.models:
        command += ["--lib", model]
    command += ["--dump-arrays"] + sources + entries[name].split()
    command += [f"+period_ns={period}", f"+state_dump={base}.vcd"]
    environment = dict(os.environ, THREADS="1")
    with open(base + ".log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return side, name, {"problem": f"time-out after {args.timeout:.0f} s"}
    return side, name, read_log(base, status)


# check that a run ended by its bench and wrote a whole dump
def read_log(base, status):
    with open(base + ".log", errors="replace") as handle:
        log = handle.read()
    if "BENCH FAIL: watchdog" in log:
        return {"problem": "time-out by the bench's watchdog"}
    verdicts = re.findall(r"^(BENCH PASS|BENCH FAIL)", log, flags=re.M)
    if not verdicts:
        return {"problem": f"crash, exit {status} without a bench verdict"}
    if status != 0 and verdicts[-1] == "BENCH PASS":
        return {"problem": f"crash, exit {status} after BENCH PASS"}
    counts = re.findall(r"^state dump: (\d+) clk edges", log, flags=re.M)
    if not counts:
        return {"problem": "no end of the state dump in the log"}
    if not os.path.exists(base + ".vcd") or os.path.getsize(base + ".vcd") == 0:
        return {"problem": "no state dump"}
    return {"verdict": verdicts[-1], "edges": int(counts[-1]), "dump": base + ".vcd"}


# names and codes of a dump, relative to the dpd_top instance
def read_header(handle):
    scopes = []
    root = None
    codes = {}
    widths = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if root is None:
                root = len(scopes)
            name = ".".join(scopes[root:] + [words[4]])
            codes[name] = words[3]
            widths[words[3]] = int(words[2])
        elif words[0] == "$enddefinitions":
            return codes, widths
    return None, None


# State at every clk edge, before the edge's own changes. Each step gives the
# edge number, the codes changed since the step before and all values.
def edges(handle, clock):
    values = {}
    changed = set()
    block = []
    edge = 0
    for line in handle:
        head = line[0]
        if head == "#":
            edge = yield from close_block(block, values, changed, clock, edge)
            block = []
        elif head in "01xzXZ":
            block.append((line[1:].rstrip("\n"), head.lower()))
        elif head in "bBrR":
            value, code = line[1:].split()
            block.append((code, value.lower()))
    yield from close_block(block, values, changed, clock, edge)


def close_block(block, values, changed, clock, edge):
    before = values.get(clock, "x")
    after = before
    for code, value in block:
        if code == clock:
            after = value
    if (before == "0" and after != "0") or (before in "xz" and after == "1"):
        yield edge, changed, values
        changed.clear()
        edge += 1
    for code, value in block:
        values[code] = value
        changed.add(code)
    return edge


# a value as bits of the full width, extended as the dump format says
def full_width(value, width):
    if len(value) >= width:
        return value
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


# a value in hexadecimal, with x or X for a digit wholly or partly unknown
def shown(value):
    if set(value) <= {"0", "1"}:
        text = f"{int(value, 2):x}"
    else:
        value = value.rjust(-(-len(value) // 4) * 4, value[0] if value[0] in "xz" else "0")
        digits = []
        for start in range(0, len(value), 4):
            nibble = value[start:start + 4]
            if set(nibble) <= {"0", "1"}:
                digits.append(f"{int(nibble, 2):x}")
            elif len(set(nibble)) == 1:
                digits.append(nibble[0])
            else:
                digits.append("X")
        text = "".join(digits).lstrip("0") or "0"
    return text if len(text) <= 80 else "..." + text[-77:]


# compare the dumps of both builds of one case, edge by edge
def compare(name, gated, opened):
    with open(gated["dump"]) as gated_file, open(opened["dump"]) as open_file:
        gated_codes, gated_widths = read_header(gated_file)
        open_codes, open_widths = read_header(open_file)
        if not gated_codes or not open_codes:
            return f"a dump without its definitions ({'gated' if not gated_codes else 'open'})"
        if "clk" not in gated_codes or "clk" not in open_codes:
            return "a dump without clk"
        open_gates = sorted(scope for scope in {key.rsplit(".u_icg.", 1)[0] for key in open_codes if ".u_icg." in key}
                            if not scope.endswith(KEPT_SCOPES))
        if open_gates:
            return f"{len(open_gates)} gates left closed in the open build, first {open_gates[0]}"
        gates = {key.rsplit(".u_icg.", 1)[0] for key in gated_codes if ".u_icg." in key}
        if not gates:
            return "no clock gate in the gated build's dump"
        alone = [key for key in gated_codes.keys() ^ open_codes.keys() if ".u_icg." not in key]
        if alone:
            return f"{len(alone)} signals in one build only, first {sorted(alone)[0]}"

        # pair the codes of both dumps by name
        pairs = {}
        for key in gated_codes:
            if key in open_codes:
                pairs.setdefault((gated_codes[key], open_codes[key]), []).append(key)
        by_gated = {}
        by_open = {}
        for pair in pairs:
            by_gated.setdefault(pair[0], []).append(pair)
            by_open.setdefault(pair[1], []).append(pair)

        open_steps = edges(open_file, open_codes["clk"])
        count = 0
        short = None
        unequal = {}
        found = {}
        for edge, gated_changed, gated_values in edges(gated_file, gated_codes["clk"]):
            step = next(open_steps, None)
            if step is None:
                short = "open"
                break
            _, open_changed, open_values = step
            if edge == 0:
                touched = pairs.keys()
            else:
                touched = {pair for code in gated_changed for pair in by_gated.get(code, ())}
                touched |= {pair for code in open_changed for pair in by_open.get(code, ())}
            for pair in touched:
                gated_code, open_code = pair
                new, old = gated_values.get(gated_code, "x"), open_values.get(open_code, "x")
                same = new == old or (full_width(new, gated_widths[gated_code])
                                      == full_width(old, open_widths[open_code]))
                if same and pair in unequal:
                    found[pair][3] += edge - unequal.pop(pair)
                elif not same and pair not in unequal:
                    unequal[pair] = edge
                    found.setdefault(pair, [edge, full_width(new, gated_widths[gated_code]),
                                            full_width(old, open_widths[open_code]), 0])
            count = edge + 1
        if short is None and next(open_steps, None) is not None:
            short = "gated"
        for pair, start in unequal.items():
            found[pair][3] += count - start

    if short:
        return f"the {short} dump ends after {count} clk edges, before the other"

    # write every signal that differs, and give the first
    listing = os.path.join(args.out, "differences", name + ".txt")
    if found:
        rows = sorted((first, min(pairs[pair]), new, old, length) for pair, (first, new, old, length) in found.items())
        os.makedirs(os.path.dirname(listing), exist_ok=True)
        with open(listing, "w") as handle:
            handle.write("# signal, first clk edge that differs, edges that differ, gated and open value there\n")
            for first, signal, new, old, length in rows:
                handle.write(f"{signal} {first} {length} {shown(new)} {shown(old)}\n")
        first, signal, new, old, _ = rows[0]
        units = {}
        for row in rows:
            units.setdefault(row[1].split(".")[0] if "." in row[1] else "dpd_top", row[0])
        return (f"first difference at clk edge {first}: {signal} gated {shown(new)}, open {shown(old)}; "
                f"{len(rows)} signals differ, first in "
                + ", ".join(f"{unit} at {edge}" for unit, edge in units.items()) + f", listed in {listing}")
    for side, result in (("gated", gated), ("open", opened)):
        if result["edges"] != count:
            return f"the {side} dump holds {count} clk edges of the {result['edges']} that its run gave"
    return None, count, len(pairs), len(gates)


# run both builds of every case, at most JOBS at once
print(f"gate: {len(entries)} runs on both builds, {args.jobs} at a time", flush=True)
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = [pool.submit(simulate, side, name) for name in entries for side in ("gated", "open")]
    for job in concurrent.futures.as_completed(jobs):
        side, name, result = job.result()
        results[side, name] = result
        if "problem" in result:
            print(f"gate: {side:<5} {name:<10} {result['problem']}", flush=True)
        else:
            print(f"gate: {side:<5} {name:<10} {result['verdict']}, {result['edges']} clk edges", flush=True)

# compare case by case
broken = {}
for name in entries:
    problems = [f"{side} {results[side, name]['problem']}" for side in ("gated", "open")
                if "problem" in results[side, name]]
    if not problems and results["open", name]["verdict"] != "BENCH PASS":
        problems.append(f"open {results['open', name]['verdict']}")
    if problems:
        broken[name] = "; ".join(problems)
print(f"gate: comparing the dumps of {len(entries) - len(broken)} runs", flush=True)
differ = []
with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
    jobs = {name: pool.submit(compare, name, results["gated", name], results["open", name])
            for name in entries if name not in broken}
    for name in entries:
        if name in broken:
            print(f"  ERROR {name:<10} {broken[name]}", flush=True)
            continue
        outcome = jobs[name].result()
        if isinstance(outcome, str):
            verdict = results["gated", name]["verdict"]
            if outcome.startswith("first difference"):
                print(f"  DIFF  {name:<10} {outcome} (gated {verdict})", flush=True)
                differ.append(name)
            else:
                print(f"  ERROR {name:<10} {outcome}", flush=True)
                broken[name] = outcome
            continue
        _, count, signals, gates = outcome
        print(f"  same  {name:<10} {count} clk edges, {signals} signals, {gates} gates", flush=True)
        if not args.keep_dumps:
            for side in ("gated", "open"):
                os.remove(results[side, name]["dump"])

if differ:
    print(f"gate check: FAILED, the state of {len(differ)} runs differs with the gates open ({', '.join(differ)})")
if broken:
    print(f"gate check: FAILED, {len(broken)} runs gave no dumps to compare ({', '.join(broken)})")
if differ or broken:
    sys.exit(1)
print(f"gate check: passed, {len(entries)} runs hold the same state with the top's gates open, edge for edge")
