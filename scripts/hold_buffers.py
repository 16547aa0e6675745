#!/usr/bin/env python3
"""Hold buffers of the final top by endpoint class and by the stage that added them."""

import argparse
import re
import sys
from collections import Counter

CLASSES = ["memory", "tile", "tile_scan", "scan", "register", "port", "other"]
LABELS = {
    "memory": "memory inputs",
    "tile": "tile inputs",
    "tile_scan": "tile scan inputs",
    "scan": "top scan inputs (SI)",
    "register": "top register data",
    "port": "output ports",
    "other": "no endpoint",
}


def hold_names(def_path):
    pattern = re.compile(r"^\s+- (hold[0-9]+) ")
    names = set()
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
            elif line.startswith("END COMPONENTS"):
                break
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", required=True,
                        help="name, endpoint class and start class of each final hold buffer")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage DEF files in flow order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the classes of the final buffers
    classes = {}
    sources = {}
    with open(args.classes) as handle:
        for line in handle:
            name, kind, source = line.split()
            classes[name] = kind
            sources[name] = source
    if not classes:
        sys.exit("hold buffers: FAILED, no buffers classified")

    # find the first stage that holds each buffer
    added = {}
    stages = []
    for entry in args.stage:
        stage, path = entry.split("=", 1)
        stages.append(stage)
        print(f"hold buffers: reading {path}", flush=True)
        for name in hold_names(path):
            added.setdefault(name, stage)
    missing = [name for name in classes if name not in added]
    if missing:
        sys.exit(f"hold buffers: FAILED, {len(missing)} final buffers in no stage")

    # tabulate class against stage
    table = Counter((classes[name], added[name]) for name in classes)
    width = max(len(label) for label in LABELS.values())
    lines = [f"{'Endpoint class':<{width}}  " + "  ".join(f"{stage:>6}" for stage in stages) + "   Total"]
    for kind in CLASSES:
        row = [table[(kind, stage)] for stage in stages]
        if sum(row):
            lines.append(f"{LABELS[kind]:<{width}}  " + "  ".join(f"{n:>6}" for n in row) + f"  {sum(row):>6}")
    totals = [sum(table[(kind, stage)] for kind in CLASSES) for stage in stages]
    lines.append(f"{'Total':<{width}}  " + "  ".join(f"{n:>6}" for n in totals) + f"  {sum(totals):>6}")

    # tabulate class against the start of the paths
    starts = ["port", "register", "tile", "memory", "other"]
    by_start = Counter((classes[name], sources[name]) for name in classes)
    lines.append("")
    lines.append(f"{'Endpoint class':<{width}}  " + "  ".join(f"{start:>8}" for start in starts))
    for kind in CLASSES:
        row = [by_start[(kind, start)] for start in starts]
        if sum(row):
            lines.append(f"{LABELS[kind]:<{width}}  " + "  ".join(f"{n:>8}" for n in row))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
