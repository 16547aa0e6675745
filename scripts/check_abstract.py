#!/usr/bin/env python3
# Supply pin access of block abstracts

import argparse
import collections
import os
import sys

from abstract_summary import union_area


def fail(message):
    print(f"abstract check: FAILED, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")


# list the routing layers of the technology from the bottom up
def read_routing_layers(path):
    need(path)
    layers = []
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in layers:
                layers.append(layer)
            elif words[:2] == ["END", layer]:
                layer = None
    if not layers:
        fail(f"{path} names no routing layer")
    return layers


# read one macro's supply pin shapes and obstructions
# Every line must be one that an abstract of this flow holds, so that a
# shape written in a form that is not read stops the check.
def read_abstract(path):
    need(path)
    supply = []
    obstructions = collections.defaultdict(list)
    pin = use = layer = macro = None
    shapes = []
    section = None
    ended = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            where = f"{path}:{number}: {raw.strip()}"
            if not words or words[0].startswith("#"):
                continue
            if ended:
                fail(f"text after the end of the library at {where}")
            keyword = words[0]
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SIZE", "ORIGIN",
                           "SYMMETRY", "SITE", "DIRECTION", "SHAPE", "DATABASE") and words[-1] == ";":
                continue
            if keyword == "UNITS" and len(words) == 1:
                section = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macro = words[1]
            elif keyword == "PIN" and len(words) == 2 and macro:
                pin, use, shapes = words[1], "SIGNAL", []
            elif keyword == "USE" and len(words) == 3 and pin:
                use = words[1]
            elif keyword == "PORT" and len(words) == 1 and pin:
                section = "port"
            elif keyword == "OBS" and len(words) == 1 and macro:
                section = "obstructions"
            elif keyword == "LAYER" and len(words) == 3 and words[2] == ";" and section in ("port", "obstructions"):
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    fail(f"unread rectangle at {where}")
                if section == "obstructions":
                    obstructions[layer].append(box)
                elif section == "port":
                    shapes.append((layer, box))
                else:
                    fail(f"rectangle outside a pin or obstruction at {where}")
            elif keyword == "END" and len(words) == 1 and section in ("port", "obstructions"):
                section = layer = None
            elif keyword == "END" and words[1:] == ["UNITS"] and section == "units":
                section = None
            elif keyword == "END" and len(words) == 2 and pin and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    if not shapes:
                        fail(f"supply pin {pin} of {path} has no shape")
                    supply.extend((pin, shape_layer, box) for shape_layer, box in shapes)
                pin = None
            elif keyword == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif words == ["END", "LIBRARY"] and macro is None and section is None:
                ended = True
            else:
                fail(f"unread line at {where}")
    if not ended:
        fail(f"{path} ends before END LIBRARY")
    if not supply:
        fail(f"{path} has no supply pin shapes")
    return supply, obstructions


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    if width <= 0 or height <= 0:
        return None
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF, for the order of the routing layers")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    layers = read_routing_layers(args.tech)
    faults = []
    for path in args.lef:
        supply, obstructions = read_abstract(path)
        print(f"abstract check: {path}: {len(supply)} supply pin shapes")

        # find each supply pin shape under its own layer's obstructions and the next layer's
        counts = collections.Counter()
        covered = collections.defaultdict(list)
        for net, layer, box in supply:
            if layer not in layers:
                fail(f"supply pin {net} of {path} lies on {layer}, which is no routing layer of {args.tech}")
            position = layers.index(layer)
            for above in layers[position:position + 2]:
                pieces = [piece for piece in (overlap(box, rect) for rect in obstructions.get(above, [])) if piece]
                if pieces:
                    counts[(net, layer, above)] += 1
                    covered[(net, layer, above)].extend(pieces)

        # report each net and layer, and the layer above it
        for net, layer in sorted({(net, layer) for net, layer, _ in supply}):
            position = layers.index(layer)
            for above in layers[position:position + 2]:
                count = counts[(net, layer, above)]
                area = union_area(covered[(net, layer, above)])
                blocked = "blocked" if above in obstructions else "open"
                print(f"abstract check: {net} on {layer}, {above} {blocked}: {count} shapes under obstructions, {area:.3f} um2")
                if count:
                    faults.append(f"{path}: {count} {net} shapes on {layer} under {above} ({area:.3f} um2)")
    if faults:
        fail("supply pins under obstructions: " + "; ".join(faults))
    print(f"abstract check: PASS, no supply pin shape of {len(args.lef)} abstracts lies under an obstruction")


if __name__ == "__main__":
    main()
