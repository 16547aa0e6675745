#!/usr/bin/env python3
"""Copy of a tile timing view with one input's setup arc made kinder."""

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def lower_values(group, kinder):
    def row(match):
        return '"' + ",".join(f"{float(number) - kinder:.2f}" for number in match.group(1).split(",")) + '"'
    def table(match):
        return re.sub(r'"([^"]*)"', row, match.group(0))
    return re.sub(r'values\((?:\s*"[^"]*"\s*,?\s*\\?)+\s*\)', table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--kinder", type=float, required=True, help="ps taken from every setup value")
    parser.add_argument("view")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.view).read()
    match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(args.pin), text)
    if not match:
        sys.exit(f"kinder view: no pin {args.pin} in {args.view}")
    pin_end = block_end(text, match.start())
    pin = text[match.start():pin_end]

    # lower each setup arc of the pin
    changed = 0
    pieces = []
    position = 0
    for timing in re.finditer(r"\btiming\(\)\s*\{", pin):
        if timing.start() < position:
            continue
        end = block_end(pin, timing.start())
        group = pin[timing.start():end]
        if re.search(r"timing_type\s*:\s*setup_(rising|falling)\s*;", group):
            pieces.append(pin[position:timing.start()])
            pieces.append(lower_values(group, args.kinder))
            position = end
            changed += 1
    pieces.append(pin[position:])
    if not changed:
        sys.exit(f"kinder view: pin {args.pin} has no setup arc in {args.view}")

    with open(args.copy, "w") as copy:
        copy.write(text[:match.start()] + "".join(pieces) + text[pin_end:])
    print(f"kinder view: {changed} setup arcs of {args.pin} {args.kinder:g} ps kinder in {args.copy}")


if __name__ == "__main__":
    main()
