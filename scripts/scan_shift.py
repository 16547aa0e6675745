#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import re
import subprocess
import sys

import netlist

parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
parser.add_argument("--top", required=True, help="design module")
parser.add_argument("--bench", required=True, help="bench source, whose module has the file's name")
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files of one corner")
parser.add_argument("--models", nargs="*", default=[], help="behavioural models of the macros")
parser.add_argument("--simulate", required=True, help="simulator hook")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# count the scan flops of the design, tiles included
modules = netlist.read_verilog(args.netlist)
scan_flops = netlist.count_masters(modules, args.top, r"SDF")
print(f"scan shift: {args.top} holds {scan_flops} scan flops", flush=True)

# write models of the kit cells from their Liberty functions
cell_models = os.path.join(args.out, "kit_cells.v")
reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in args.liberty)
subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}"], check=True)
defined = set()
for path in [cell_models] + args.models:
    with open(path) as handle:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))

# write models of what the Liberty functions leave out
# Clock gates have no function in Liberty, and cells without signal pins
# (fillers, decaps, taps) get empty modules.
cells = netlist.read_liberty(args.liberty)
connected = {master for module in modules.values() for master, _, pins in module.instances if pins}
missing = []
extra_models = os.path.join(args.out, "extra_cells.v")
with open(extra_models, "w") as handle:
    for master in netlist.masters(modules):
        if master in defined:
            continue
        cell = cells.get(master)
        if cell and cell.clock_gate:
            handle.write(f"module {master} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\nendmodule\n\n")
        elif master not in connected:
            handle.write(f"module {master};\nendmodule\n\n")
        else:
            missing.append(master)
if missing:
    print(f"scan shift: FAILED, no model for {' '.join(missing)}")
    sys.exit(1)

# shift long enough for one chain to hold every scan flop
cycles = scan_flops + 96
bench_top = os.path.splitext(os.path.basename(args.bench))[0]
command = [args.simulate, bench_top, "--lib", cell_models, "--lib", extra_models]
for model in args.models:
    command += ["--lib", model]
command += args.netlist + [os.path.join(os.path.dirname(args.bench), "scan_shift_driver.sv"), args.bench,
                           f"+cycles={cycles}"]
log_path = os.path.join(args.out, "log.txt")
print(f"scan shift: simulating {cycles} shift cycles, log in {log_path}", flush=True)
with open(log_path, "w") as log:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(result.stdout)
output = result.stdout

# judge each chain and the total
match = re.search(r"scan shift: (\d+) chains", output)
chains = int(match.group(1)) if match else 0
lengths = {}
misses = 0
for chain in range(chains):
    found = re.search(rf"^CHAIN {chain} length (\d+) inverting (\d) mismatches (\d+)", output, flags=re.M)
    if not found or int(found.group(3)):
        broken = re.search(rf"^CHAIN {chain} .*$", output, flags=re.M)
        print(f"  MISS  chain {chain}: {broken.group(0) if broken else 'no result'}")
        misses += 1
        continue
    lengths[chain] = int(found.group(1))
    polarity = "inverts" if found.group(2) == "1" else "keeps the polarity"
    print(f"  ok    chain {chain}: {lengths[chain]} flops, {polarity}")
total = sum(lengths.values())
total_ok = total == scan_flops and chains > 0
print(f"  {'ok' if total_ok else 'MISS':<5} chains hold {total} of {scan_flops} scan flops")
if result.returncode or "scan shift: done" not in output:
    print(f"scan shift: FAILED, the simulation did not finish (exit {result.returncode})")
    print("\n".join(output.splitlines()[-10:]))
    sys.exit(1)
if misses or not total_ok:
    print("scan shift: FAILED")
    sys.exit(1)
print(f"scan shift: passed, {chains} chains")
