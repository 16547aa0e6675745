#!/usr/bin/env python3
# Broken scan chain for the scan shift check's own test

import argparse
import re

import netlist

parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain link changed.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--mode", choices=("skip", "cut"), required=True,
                    help="skip: a flop leaves its chain, which gets one shorter; cut: a scan input is tied low")
args = parser.parse_args()

# find a flop whose scan input is the output of another scan flop
module = netlist.read_verilog([args.netlist])[args.top]
flops = [(name, pins) for master, name, pins in module.instances if master.startswith("SDF")]
outputs = {pins["QN"][0]: (name, pins) for name, pins in flops if pins.get("QN")}
for name, pins in flops:
    if pins.get("SI") and pins["SI"][0] in outputs:
        before, before_pins = outputs[pins["SI"][0]]
        break
else:
    raise SystemExit("break_scan_chain: no flop follows another on a chain")

# rewrite that flop's scan input in the text
new_input = before_pins["SI"][0] if args.mode == "skip" else "1'b0"
with open(args.netlist) as handle:
    text = handle.read()
written = f"\\{name} " if re.search(r"[^A-Za-z0-9_$]", name) else name
start = text.index(f" {written} ")
end = text.index(";", start)
old_input = pins["SI"][0]
old_written = f"\\{old_input} " if re.search(r"[^A-Za-z0-9_$\[\]]", old_input) else old_input
new_written = f"\\{new_input} " if re.search(r"[^A-Za-z0-9_$\[\]']", new_input) else new_input
instance = text[start:end]
instance = instance.replace(f".SI({old_written})", f".SI({new_written})")
if instance == text[start:end]:
    raise SystemExit(f"break_scan_chain: could not rewrite the scan input of {name}")
with open(args.output, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
action = f"now skips {before}" if args.mode == "skip" else "is tied low"
print(f"break_scan_chain: the scan input of {name} {action}")
