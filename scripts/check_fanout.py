#!/usr/bin/env python3
# Register fanout check

import argparse
import sys

import netlist

parser = argparse.ArgumentParser(description="Count the loads of every register on one clock.")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--limit", type=int, default=32)
parser.add_argument("--report")
args = parser.parse_args()

# read and flatten the netlists
print(f"fanout: reading {', '.join(args.netlist)}", flush=True)
cells = netlist.read_liberty(args.liberty)
flat = netlist.Flat(netlist.read_verilog(args.netlist), cells, args.top)
print(f"fanout: {args.top} has {len(flat.instances)} leaf instances", flush=True)


# find the port whose clock reaches a clock pin, through buffers, inverters and gates
def clock_source(net):
    for _ in range(256):
        drivers = flat.drivers.get(flat.find(net), [])
        if len(drivers) != 1:
            return None
        index, pin = drivers[0]
        if index is None:
            return pin
        master, _, pins = flat.instances[index]
        cell = cells[master]
        if cell.is_buffer_or_inverter():
            net = pins[cell.inputs()[0]]
        elif cell.clock_gate:
            net = pins[next(iter(cell.clocks))]
        else:
            return None
    return None


# count the loads of a net, through buffers and inverters
def count_loads(net):
    count = 0
    pending = [net]
    while pending:
        for index, pin in flat.loads.get(flat.find(pending.pop()), []):
            if index is not None:
                master, _, pins = flat.instances[index]
                cell = cells[master]
                if cell.is_buffer_or_inverter():
                    output = pins.get(cell.outputs()[0])
                    if output is not None:
                        pending.append(output)
                    continue
            count += 1
    return count


# count each register on the clock
counts = []
other_clocks = 0
for master, name, pins in flat.instances:
    cell = cells[master]
    if not cell.sequential:
        continue
    clock_pins = [pins[pin] for pin in cell.clocks if pin in pins]
    if not clock_pins or clock_source(clock_pins[0]) != args.clock:
        other_clocks += 1
        continue
    loads = max((count_loads(pins[pin]) for pin in cell.outputs() if pin in pins), default=0)
    counts.append((loads, name))

# report
counts.sort(reverse=True)
over = [(loads, name) for loads, name in counts if loads > args.limit]
print(f"fanout: {len(counts)} registers on {args.clock}, {other_clocks} on other clocks or none")
for loads, name in counts[:10]:
    print(f"  {'MISS' if loads > args.limit else 'ok':<5} {loads:4d} loads  {name}")
if args.report:
    with open(args.report, "w") as handle:
        for loads, name in counts:
            handle.write(f"{loads} {name}\n")
if not counts:
    print(f"fanout: FAILED, no register found on {args.clock}")
    sys.exit(1)
if over:
    print(f"fanout: FAILED, {len(over)} registers drive more than {args.limit} loads")
    sys.exit(1)
print(f"fanout: passed, at most {counts[0][0]} loads against the limit of {args.limit}")
