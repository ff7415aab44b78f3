#!/usr/bin/env python3
"""Congestion map of a global route, from its guides"""
import argparse
import re
import struct
import sys
import zlib

import numpy

SCALE = 2.0
TILE = 4
BACKGROUND = (24, 24, 24)
EDGE = (170, 170, 170)
BLOCK = (40, 52, 80)
# colours by the share of the tracks that the wires take, the fullest direction of a tile
LEVELS = ((0.5, (40, 90, 160)), (0.7, (40, 160, 90)), (0.85, (230, 210, 60)), (1.0, (240, 140, 40)),
          (float("inf"), (220, 40, 40)))


def read_layers(path):
    """Return the direction and pitch in um of each routing layer of a technology LEF."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["DIRECTION"] and name:
                layers.setdefault(name, {})["direction"] = words[1]
            elif words[:1] == ["PITCH"] and name:
                layers.setdefault(name, {})["pitch"] = float(words[1])
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return {name: layer for name, layer in layers.items() if "direction" in layer and "pitch" in layer}


def read_size(paths, block):
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name == block:
                    return float(words[1]), float(words[3])
    return None


def read_def(path, block, size):
    """Return the die and the outlines of the blocks, in um."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) * scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = []
    pattern = r"^\s+- \S+ %s .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)" % re.escape(block)
    for x, y, orient in re.findall(pattern, text, re.M):
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        blocks.append((int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height))
    return die, blocks, scale


def read_guides(path, scale):
    """Yield each box of the guides as x0, y0, x1, y1 in um and its layer."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                yield [int(value) * scale for value in words[:4]] + [words[4]]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", required=True, help="LEF of the blocks")
    parser.add_argument("--block", required=True, help="cell name of the blocks")
    parser.add_argument("--guides", required=True, help="guides of the global route")
    parser.add_argument("--layers", default="M2-M7", help="routing layers, LOW-HIGH")
    parser.add_argument("--image", required=True, help="PNG to write")
    args = parser.parse_args()

    layers = read_layers(args.tech)
    low, high = (int(name[1:]) for name in args.layers.split("-"))
    routing = {"M%d" % index: layers["M%d" % index] for index in range(low, high + 1)}
    size = read_size([args.lef], args.block)
    if size is None:
        print("congestion: no size for %s in %s" % (args.block, args.lef))
        return 1
    die, blocks, scale = read_def(args.def_file, args.block, size)
    if not blocks:
        print("congestion: no %s placed in %s" % (args.block, args.def_file))
        return 1

    # Take the gcell from the guides, as their smallest box.
    boxes = list(read_guides(args.guides, scale))
    if not boxes:
        print("congestion: no guides in %s" % args.guides)
        return 1
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
    columns = int(round((die[2] - die[0]) / gcell)) + 1
    rows = int(round((die[3] - die[1]) / gcell)) + 1
    demand = {direction: numpy.zeros((rows, columns)) for direction in ("HORIZONTAL", "VERTICAL")}
    capacity = {direction: sum(gcell / layer["pitch"] for layer in routing.values() if layer["direction"] == direction)
                for direction in demand}

    # Count each wire, a box over two gcells or more along its layer, on every gcell that it covers.
    wires = 0
    for x0, y0, x1, y1, name in boxes:
        layer = routing.get(name)
        if layer is None:
            continue
        along = (x1 - x0) if layer["direction"] == "HORIZONTAL" else (y1 - y0)
        if along < 1.5 * gcell:
            continue
        wires += 1
        demand[layer["direction"]][int(round(y0 / gcell)):int(round(y1 / gcell)),
                                   int(round(x0 / gcell)):int(round(x1 / gcell))] += 1

    # Average over tiles and take the fuller direction.
    tiles_y = rows // TILE
    tiles_x = columns // TILE
    share = numpy.zeros((tiles_y, tiles_x))
    for direction, counts in demand.items():
        tiled = counts[:tiles_y * TILE, :tiles_x * TILE].reshape(tiles_y, TILE, tiles_x, TILE).mean(axis=(1, 3))
        share = numpy.maximum(share, tiled / capacity[direction])
    print("congestion: gcell %.2f um, %d wires, tracks a gcell %.1f horizontal and %.1f vertical"
          % (gcell, wires, capacity["HORIZONTAL"], capacity["VERTICAL"]))
    print("congestion: fullest tile %.0f%%, %.1f%% of the tiles over 85%%"
          % (100 * share.max(), 100 * (share > 0.85).mean()))

    image = numpy.zeros((int(die[3] * SCALE) + 1, int(die[2] * SCALE) + 1, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND
    step = TILE * gcell * SCALE
    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            value = share[tile_y, tile_x]
            if value <= 0:
                continue
            colour = next(colour for limit, colour in LEVELS if value <= limit)
            image[int(tile_y * step):int((tile_y + 1) * step), int(tile_x * step):int((tile_x + 1) * step)] = colour
    for x0, y0, x1, y1 in blocks:
        x0, y0, x1, y1 = (int(round(value * SCALE)) for value in (x0, y0, x1, y1))
        inside = image[y0 + 1:y1 - 1, x0 + 1:x1 - 1]
        empty = (inside == BACKGROUND).all(axis=2)
        inside[empty] = BLOCK
        for row, col in ((slice(y0, y0 + 1), slice(x0, x1)), (slice(y1 - 1, y1), slice(x0, x1)),
                         (slice(y0, y1), slice(x0, x0 + 1)), (slice(y0, y1), slice(x1 - 1, x1))):
            image[row, col] = EDGE
    write_png(args.image, image)
    print("congestion: wrote %s" % args.image)
    return 0


if __name__ == "__main__":
    sys.exit(main())
