#!/usr/bin/env python3
"""Picture of jsu_top's bump field over its die and partitions (run with a Python that has the klayout module)"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

COLOURS = {"die": 0x808080, "partition": 0x40a040, "VDD": 0xd02020, "VSS": 0x2040d0}


def partitions(path, cell, width, height):
    """Return the boxes, in um, of the placed instances of a cell in a DEF file."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return [(int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height)
            for x, y in re.findall(r"- \S+ %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(cell), text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with the supply straps and the placed partitions")
    parser.add_argument("lef_file", help="abstract LEF of the partition")
    parser.add_argument("cell", help="the partition's cell name")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()

    die, straps = bumps.read_def(args.def_file)
    everything = [strap for net in straps.values() for strap in net]
    field = (min(strap[0] - strap[1] / 2 for strap in everything), min(strap[2] for strap in everything),
             max(strap[0] + strap[1] / 2 for strap in everything), max(strap[3] for strap in everything))
    with open(args.lef_file) as handle:
        size = re.search(r"\nMACRO %s\s.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)" % re.escape(args.cell), handle.read(), re.S)
    width, height = float(size.group(1)), float(size.group(2))
    centres = bumps.column_centres(args.def_file, args.cell, width)
    boxes = partitions(args.def_file, args.cell, width, height)
    if not boxes:
        print("bump_map: no placed %s in %s" % (args.cell, args.def_file))
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("jsu_top")
    numbers = {name: number for number, name in enumerate(COLOURS, start=1)}
    layers = {name: layout.layer(numbers[name], 0) for name in COLOURS}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in boxes:
        top.shapes(layers["partition"]).insert(db.DBox(*box))
    counts = {"VDD": 0, "VSS": 0}
    half = bumps.PAD / 2
    for net, x, y in bumps.pads(field, centres):
        counts[net] += 1
        top.shapes(layers[net]).insert(db.DBox(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for name in COLOURS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@%d" % (numbers[name], index + 1)
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 1 if name in ("die", "partition") else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.image, 1200, 620)
    print("bump_map: %d partitions, %d VDD and %d VSS pads, wrote %s"
          % (len(boxes), counts["VDD"], counts["VSS"], args.image))
    return 0


if __name__ == "__main__":
    sys.exit(main())
