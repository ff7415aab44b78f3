#!/usr/bin/env python3
"""Bump feed points of jsu_top"""
import argparse
import re
import sys

PAD = 16.0
PITCH = 40.0
LAYER = "M9"
QUARTERS = (-6.0, -2.0, 2.0, 6.0)


def read_def(path):
    """Return the die size in um and the vertical straps of each supply net on the layer."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) * scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n    - ", special)[1:]:
        net = block.split()[0]
        pattern = r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % LAYER
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            if x0 != x1:
                continue
            straps.setdefault(net, []).append(
                (int(x0) * scale, int(width) * scale, min(int(y0), int(y1)) * scale, max(int(y0), int(y1)) * scale))
    return die, straps


def pads(field):
    """Lay the pads out on a 20 um grid, centred on the field, VDD and VSS alternating like a chessboard."""
    width = field[2] - field[0]
    height = field[3] - field[1]
    step = PITCH / 2
    columns = int((width - PAD) // step) + 1
    rows = int((height - PAD) // step) + 1
    x0 = field[0] + (width - (columns - 1) * step) / 2
    y0 = field[1] + (height - (rows - 1) * step) / 2
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            yield net, x0 + column * step, y0 + row * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with the supply straps")
    parser.add_argument("output", help="TOML file for the sign-off configuration")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    everything = [strap for net in straps.values() for strap in net]
    if not everything:
        print("bumps: no %s straps in %s" % (LAYER, args.def_file))
        return 1

    # Keep the pads over the straps' extent, which ends at the core.
    field = (min(strap[0] - strap[1] / 2 for strap in everything), min(strap[2] for strap in everything),
             max(strap[0] + strap[1] / 2 for strap in everything), max(strap[3] for strap in everything))
    points = {"VDD": [], "VSS": []}
    counts = {"VDD": 0, "VSS": 0}
    bare = []
    for net, x, y in pads(field):
        counts[net] += 1
        under = [strap for strap in straps.get(net, [])
                 if abs(strap[0] - x) <= (PAD - strap[1]) / 2 and strap[2] <= y - PAD / 2 and y + PAD / 2 <= strap[3]]
        if not under:
            bare.append("%s pad at %.2f %.2f" % (net, x, y))
        for strap in under:
            points[net].extend((strap[0], y + offset) for offset in QUARTERS)
    print("bumps: die %.2f x %.2f um, %d VDD and %d VSS pads, %d and %d feed points"
          % (die[2] - die[0], die[3] - die[1], counts["VDD"], counts["VSS"], len(points["VDD"]), len(points["VSS"])))
    if bare:
        for line in bare[:5]:
            print("bumps: no %s strap under the %s" % (LAYER, line))
        print("bumps: %d pads without a strap" % len(bare))
        return 1

    with open(args.output, "w") as handle:
        handle.write("# Bump feed points of jsu_top, written by scripts/bumps.py from %s\n" % args.def_file)
        handle.write("# %g um pads on a %g um pitch for each rail, each fed at four points on every %s strap under it\n\n"
                     % (PAD, PITCH, LAYER))
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write("sources.%s = [\n" % net)
            for x, y in points[net]:
                handle.write('  ["%s", %.3f, %.3f],\n' % (LAYER, x, y))
            handle.write("]\n")
    print("bumps: wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
