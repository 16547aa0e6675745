#!/usr/bin/env python3
# Pins and obstructions of a block abstract

import argparse
import collections
import sys


def fail(message):
    print(f"abstract: FAILED, {message}")
    sys.exit(1)


# read one macro's size, pin shapes and obstructions
def read_lef(path):
    size = None
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = use = layer = None
    in_obstructions = False
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
                pins[pin] = {"use": use, "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    fail(f"unreadable rectangle in {path}: {raw.strip()}")
                if in_obstructions:
                    obstructions[layer].append(box)
                elif pin:
                    pins[pin]["shapes"].append((layer, box))
                else:
                    fail(f"rectangle outside a pin or obstruction in {path}: {raw.strip()}")
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{words[0]} shapes are not read: {path}")
    if size is None or not pins:
        fail(f"{path} has no macro size or no pins")
    return size, pins, obstructions


# measure the area of a union of rectangles
def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def inside(outline, x, y):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in outline)


# name the outline edge that a pin shape lies on
def pin_edge(outline, box, step=0.01):
    x_mid, y_mid = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    probes = {
        "west": (box[0] - step, y_mid, box[0]),
        "east": (box[2] + step, y_mid, box[2]),
        "south": (x_mid, box[1] - step, box[1]),
        "north": (x_mid, box[3] + step, box[3]),
    }
    for edge, (x, y, at) in probes.items():
        if not inside(outline, x, y):
            return f"{edge} at {at:g}"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()
    for path in args.lef:
        (width, height), pins, obstructions = read_lef(path)
        print(f"abstract: {path}: {width:g} x {height:g} um, {len(pins)} pins")
        outline = obstructions.get("M1")
        if not outline:
            fail(f"{path} has no M1 obstruction to take the outline from")
        area = union_area(outline)
        print(f"abstract: outline {area:.1f} um2 of the {width * height:.1f} um2 bounding box")

        # report the obstructions per layer, by area and as a share of the outline
        for layer, boxes in obstructions.items():
            blocked = union_area(boxes)
            print(f"abstract: obstruction {layer} {len(boxes)} rectangles {blocked:.1f} um2, "
                  f"{100 * blocked / area:.1f}% of the outline")

        # count the signal pins by layer and edge, and the supply shapes by layer
        sides = collections.Counter()
        supplies = collections.Counter()
        for name, pin in pins.items():
            if not pin["shapes"]:
                fail(f"pin {name} of {path} has no shape")
            if pin["use"] in ("POWER", "GROUND"):
                for layer, box in pin["shapes"]:
                    kind = "sliver" if min(box[2] - box[0], box[3] - box[1]) < 0.1 else "strap"
                    supplies[(name, layer, kind)] += 1
                continue
            layer, box = pin["shapes"][0]
            sides[(layer, pin_edge(outline, box))] += 1
        for (layer, edge), count in sorted(sides.items()):
            print(f"abstract: signal pins {layer} {edge}: {count}")
        for (name, layer, kind), count in sorted(supplies.items()):
            print(f"abstract: supply {name} {layer} {kind}s: {count}")


if __name__ == "__main__":
    main()
