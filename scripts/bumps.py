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


def read_columns(path, lef_path, cell):
    """Return the x centres of the partition columns and their pitch, from the DEF and the partition's LEF."""
    with open(lef_path) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
    if not size:
        sys.exit("bumps: %s has no SIZE" % lef_path)
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    origins = sorted({int(x) * scale for x in re.findall(r"^\s*- \S+ %s \+ \w+ \( (-?\d+) -?\d+ \)" % cell, text, re.M)})
    if len(origins) < 2:
        sys.exit("bumps: %d columns of %s in %s, two or more wanted" % (len(origins), cell, path))
    steps = {round(b - a, 3) for a, b in zip(origins, origins[1:])}
    if len(steps) != 1:
        sys.exit("bumps: the columns of %s stand at uneven pitches %s" % (cell, sorted(steps)))
    return [x + float(size.group(1)) / 2 for x in origins], steps.pop()


def strap_counts(straps, x, y):
    """Count the straps of each rail under a pad at x, y."""
    return {net: len([strap for strap in straps.get(net, []) if abs(strap[0] - x) <= (PAD - strap[1]) / 2
                      and strap[2] <= y - PAD / 2 and y + PAD / 2 <= strap[3]]) for net in ("VDD", "VSS")}


def pads(field, centres, pitch, straps):
    """Lay the pads out with a column near every partition's centre line and the same pattern over every column.

    The partitions draw their current at the middle of their supply pins, on their centre lines. Each partition
    column holds a whole number of pad columns, and the rail of a pad follows the parity of its row and of its
    column within the partition column, so every partition sees the same pads. The columns are shifted off the
    centre line by the least amount that puts as many straps of each rail under every pad."""
    per_column = max(1, round(pitch / (PITCH / 2)))
    step_x = pitch / per_column
    step_y = PITCH / 2
    height = field[3] - field[1]
    rows = int((height - PAD) // step_y) + 1
    y0 = field[1] + (height - (rows - 1) * step_y) / 2
    middle = y0 + (rows // 2) * step_y
    shifts = sorted((0.05 * k for k in range(-int(step_x * 10), int(step_x * 10) + 1)), key=abs)
    best = max(shifts, key=lambda shift: min(strap_counts(straps, centres[0] + shift, middle).values()))
    first_x = centres[0] + best
    first = -int((first_x - field[0] - PAD / 2) // step_x)
    last = int((field[2] - PAD / 2 - first_x) // step_x)
    for column in range(first, last + 1):
        x = first_x + column * step_x
        for row in range(rows):
            net = "VDD" if ((column % per_column) + row) % 2 == 0 else "VSS"
            yield net, x, y0 + row * step_y
    print("bumps: %d pad columns a partition column, %.2f um apart, shifted %.2f um off its centre line"
          % (per_column, step_x, best))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with the supply straps")
    parser.add_argument("lef_file", help="the partition's abstract")
    parser.add_argument("output", help="TOML file for the sign-off configuration")
    parser.add_argument("--cell", default="jsu_sector", help="the partition's cell")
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
    centres, pitch = read_columns(args.def_file, args.lef_file, args.cell)
    for net, x, y in pads(field, centres, pitch, straps):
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
        handle.write("# %g um pads in columns that repeat over every partition column (%g um), %g um apart in y,\n"
                     % (PAD, pitch, PITCH / 2))
        handle.write("# each fed at four points on every %s strap under it\n\n" % LAYER)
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
