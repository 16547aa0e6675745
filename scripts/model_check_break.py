#!/usr/bin/env python3
"""Copy of a timing model with the delay arcs of some output pins made shorter"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty file of the model")
    parser.add_argument("copy", help="Liberty file to write")
    parser.add_argument("--pins", default="out_data[*]", help="pattern of the output pins to change")
    parser.add_argument("--shift", type=float, default=-20.0, help="ps added to every delay of those pins")
    args = parser.parse_args()

    lines = open(args.model).read().splitlines()
    pin = None
    in_delay = False
    changed = 0
    pins = set()
    numbers = re.compile(r'^(\s*(?:values\()?")([^"]*)(".*)$')
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if pin is None or not fnmatch.fnmatchcase(pin, args.pins.replace("[", "[[]")):
            continue
        if re.match(r"\s*cell_(rise|fall)\(", line):
            in_delay = True
            pins.add(pin)
            continue
        if in_delay and "}" in line:
            in_delay = False
            continue
        if in_delay:
            match = numbers.match(line)
            if match:
                values = [f"{float(value) + args.shift:.2f}" for value in match.group(2).split(",")]
                lines[index] = match.group(1) + ",".join(values) + match.group(3)
                changed += 1

    if not pins:
        sys.exit(f"break model: no delay arc of a pin matching {args.pins} in {args.model}")
    with open(args.copy, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"break model: {args.shift:+.1f} ps on {len(pins)} pins ({changed} table rows) in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
