#!/usr/bin/env python3
"""Model slack against flat slack of every port group"""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"model check: FAILED, cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"model check: FAILED, unreadable line '{line}' in {path}")
        group, check, corner, slack = fields
        try:
            slacks[(group, check, corner)] = float(slack)
        except ValueError:
            sys.exit(f"model check: FAILED, unreadable slack '{slack}' in {path}")
    if not slacks:
        sys.exit(f"model check: FAILED, no slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="slacks of the flat layout, one file a corner")
    parser.add_argument("--model", nargs="+", required=True, help="slacks of the model, one file a corner")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps by which the model may be kinder")
    parser.add_argument("--table", help="file for the table of groups")
    args = parser.parse_args()

    flat = {}
    model = {}
    for path in args.flat:
        flat.update(read_slacks(path))
    for path in args.model:
        model.update(read_slacks(path))

    # compare each group of the layout with the model
    rows = []
    kinder = 0
    missing = 0
    for key in flat:
        group, check, corner = key
        if key not in model:
            print(f"model check: {group} {check} at {corner} has no slack on the model")
            missing += 1
            continue
        difference = model[key] - flat[key]
        verdict = "KINDER" if difference > args.tolerance else "ok"
        if verdict != "ok":
            kinder += 1
        rows.append((group, check, corner, model[key], flat[key], difference, verdict))
    for key in model:
        if key not in flat:
            print(f"model check: {key[0]} {key[1]} at {key[2]} has no slack on the layout")
            missing += 1

    # print the table
    header = f"{'group':<18} {'check':<6} {'corner':<6} {'model':>9} {'layout':>9} {'difference':>10}"
    lines = [header]
    for group, check, corner, model_slack, flat_slack, difference, verdict in rows:
        lines.append(f"{group:<18} {check:<6} {corner:<6} {model_slack:9.1f} {flat_slack:9.1f} {difference:+10.1f}  {verdict}")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if missing:
        print(f"model check: FAILED, {missing} group(s) timed on one side only")
    if kinder:
        print(f"model check: FAILED, {kinder} group(s) kinder than the layout by more than {args.tolerance:.1f} ps")
    if missing or kinder:
        return 1
    print(f"model check: passed, {len(rows)} groups within {args.tolerance:.1f} ps or harsher on the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
