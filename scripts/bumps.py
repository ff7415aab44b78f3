#!/usr/bin/env python3
"""Bump feed points of jsu_top"""
import argparse
import re
import sys

PAD = 16.0
PITCH = 40.0
COLUMNS = 5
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


def macro_width(path, cell):
    """Return the width in um of a macro in a LEF file."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\nMACRO %s\s.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)" % re.escape(cell), text, re.S)
    if not found:
        raise ValueError("no SIZE of macro %s in %s" % (cell, path))
    return float(found.group(1))


def column_centres(path, cell, width):
    """Return the distinct x centres, in um, of the placed instances of a cell in a DEF file.

    Every orientation that the top uses (N, FS) keeps the instance's x extent at its origin plus its width."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = re.findall(r"- \S+ %s \+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \) (\S+)" % re.escape(cell), text)
    if not places:
        raise ValueError("no placed instance of %s in %s" % (cell, path))
    for _, orient in places:
        if orient not in ("N", "FS"):
            raise ValueError("instance of %s in orientation %s" % (cell, orient))
    return sorted({round(int(x) * scale + width / 2, 4) for x, _ in places})


def pads(field, centres):
    """Lay a field of pad columns over each partition column, on a 20 um grid centred on its centre line.

    The drop analysis feeds each partition's current in on its centre line, so the line gets a pad column of its
    own. The rows stand on a 20 um grid centred on the straps' extent. Inside a field VDD and VSS alternate like a
    chessboard, with VDD on the first row of the centre column."""
    height = field[3] - field[1]
    step = PITCH / 2
    rows = int((height - PAD) // step) + 1
    y0 = field[1] + (height - (rows - 1) * step) / 2
    for centre in centres:
        for column in range(-(COLUMNS // 2), COLUMNS // 2 + 1):
            for row in range(rows):
                net = "VDD" if (column + row) % 2 == 0 else "VSS"
                yield net, centre + column * step, y0 + row * step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with the supply straps and the placed partitions")
    parser.add_argument("lef_file", help="abstract LEF of the partition")
    parser.add_argument("cell", help="the partition's cell name")
    parser.add_argument("output", help="TOML file for the sign-off configuration")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    everything = [strap for net in straps.values() for strap in net]
    if not everything:
        print("bumps: no %s straps in %s" % (LAYER, args.def_file))
        return 1
    try:
        centres = column_centres(args.def_file, args.cell, macro_width(args.lef_file, args.cell))
    except ValueError as error:
        print("bumps: %s" % error)
        return 1

    # Keep the pads over the straps' extent, which ends at the core, and apart from each other.
    field = (min(strap[0] - strap[1] / 2 for strap in everything), min(strap[2] for strap in everything),
             max(strap[0] + strap[1] / 2 for strap in everything), max(strap[3] for strap in everything))
    layout = list(pads(field, centres))
    points = {"VDD": [], "VSS": []}
    counts = {"VDD": 0, "VSS": 0}
    faults = []
    for net, x, y in layout:
        counts[net] += 1
        if x - PAD / 2 < field[0] or x + PAD / 2 > field[2] or y - PAD / 2 < field[1] or y + PAD / 2 > field[3]:
            faults.append("%s pad at %.2f %.2f off the straps' extent" % (net, x, y))
            continue
        under = [strap for strap in straps.get(net, [])
                 if abs(strap[0] - x) <= (PAD - strap[1]) / 2 and strap[2] <= y - PAD / 2 and y + PAD / 2 <= strap[3]]
        if not under:
            faults.append("no %s strap under the %s pad at %.2f %.2f" % (LAYER, net, x, y))
        for strap in under:
            points[net].extend((strap[0], y + offset) for offset in QUARTERS)
    columns = sorted({x for _, x, _ in layout})
    for west, east in zip(columns, columns[1:]):
        if east - west < PITCH / 2 - 1e-6:
            faults.append("pad columns at %.2f and %.2f stand %.2f um apart" % (west, east, east - west))
    print("bumps: die %.2f x %.2f um, %d partition columns, %d VDD and %d VSS pads, %d and %d feed points"
          % (die[2] - die[0], die[3] - die[1], len(centres), counts["VDD"], counts["VSS"],
             len(points["VDD"]), len(points["VSS"])))
    if faults:
        for line in faults[:5]:
            print("bumps: %s" % line)
        print("bumps: %d faults" % len(faults))
        return 1

    with open(args.output, "w") as handle:
        handle.write("# Bump feed points of jsu_top, written by scripts/bumps.py from %s\n" % args.def_file)
        handle.write("# %g um pads on a %g um pitch for each rail, %d pad columns centred on each partition column's "
                     "centre line (%s),\n# each pad fed at four points on every %s strap under it\n\n"
                     % (PAD, PITCH, COLUMNS, ", ".join("%.3f" % centre for centre in centres), LAYER))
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
