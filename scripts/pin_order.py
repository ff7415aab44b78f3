#!/usr/bin/env python3
"""Pin order of each edge of a routed level, for the neighbouring blocks"""
import argparse
import csv
import os
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
DIRECTION = re.compile(r"\+ DIRECTION (\S+)")


def read_pins(path):
    """Return the die in um and, for each signal pin, its direction, layer and centre in um."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) * scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for match in PIN.finditer(section):
        name, body = match.groups()
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = LAYER.search(body)
        placed = PLACED.search(body)
        direction = DIRECTION.search(body)
        if not (layer and placed and direction):
            raise ValueError("pin %s has no layer, place or direction" % name)
        if placed.group(3) != "N":
            raise ValueError("pin %s is turned %s, and only N is read" % (name, placed.group(3)))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x = (int(placed.group(1)) + (x0 + x1) / 2) * scale
        y = (int(placed.group(2)) + (y0 + y1) / 2) * scale
        pins.append((name, direction.group(1).lower(), layer.group(1), x, y))
    return die, pins


def edge_of(die, x, y):
    """Name the die edge on which a pin centre lies, within half a micron."""
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.5:
        raise ValueError("pin at %.3f %.3f lies on no edge" % (x, y))
    return edge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("out_dir", help="folder for one CSV file an edge")
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
        edges = {}
        for pin in pins:
            edges.setdefault(edge_of(die, pin[3], pin[4]), []).append(pin)
    except ValueError as fault:
        print("pin_order: %s in %s" % (fault, args.def_file))
        return 1
    if not pins:
        print("pin_order: no signal pins in %s" % args.def_file)
        return 1

    # West and east edges run south to north, south and north edges west to east.
    os.makedirs(args.out_dir, exist_ok=True)
    for edge, members in sorted(edges.items()):
        along = 4 if edge in ("west", "east") else 3
        members.sort(key=lambda pin: pin[along])
        path = os.path.join(args.out_dir, "%s.csv" % edge)
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["order", "pin", "direction", "layer", "x_um", "y_um"])
            for order, (name, direction, layer, x, y) in enumerate(members):
                writer.writerow([order, name, direction, layer, "%.3f" % x, "%.3f" % y])
        span = [pin[along] for pin in members]
        print("pin_order: %s edge, %d pins from %.3f to %.3f um, in %s"
              % (edge, len(members), min(span), max(span), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
