#!/usr/bin/env python3
# Testbench runs in the simulator

import json
import os
import subprocess
import sys

# the design description, then models of the kit cells that the RTL instantiates
with open(sys.argv[1]) as handle:
    design = json.load(handle)
models = [word for model in sys.argv[2:] for word in ("-v", model)]
bench = design.get("bench")
if not bench:
    print(f"bench: {sys.argv[1]} names no bench")
    sys.exit(1)

# build the command of one run
sources = list(dict.fromkeys(design["files"] + bench["files"]))
includes = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
defines = [f"-D{name}" for name in bench.get("defines", [])]
timescale = ["--timescale", bench["timescale"]] if bench.get("timescale") else []
period = design["clocks"][0]["period_ns"]
runs = bench.get("plusargs") or [""]

# run each plusargs entry, as sign-off does
passed = 0
failed = 0
for words in runs:
    command = ["poppy", "sim", "--threads", os.environ.get("THREADS", "4"), "--cache", "build/bench/cache", *includes, *defines, *timescale, *models, *sources, "--top", bench["top"], "--seed", "1",
               *words.split(), f"+period_ns={period}"]
    print(f"bench: run '{words}'", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    ok = result.returncode == 0 and "BENCH PASS" in lines[-3:] and "BENCH FAIL" not in output
    print("\n".join(lines[-20:]))
    print(f"bench: run '{words}' {'passed' if ok else 'failed'}", flush=True)
    passed += ok
    failed += not ok

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
