#!/usr/bin/env python3
"""Pin order of the routed top for each neighbouring block"""
import argparse
import csv
import os
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
DIRECTION = re.compile(r"\+ DIRECTION (\S+)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", re.M)

# Each neighbour's pins: the edge they must stand on, and the port names that belong to it.
NEIGHBOURS = [
    ("link_receivers", [("west", r"tower_.*")]),
    ("global_decision", [("east", r"jet_.*"), ("north", r"trk_out_.*")]),
    ("track_correlator", [("south", r"trk_in_.*")]),
    ("axi_master", [("east", r"s_axi_.*")]),
    ("chip_control", [("south", r"clk|axi_clk"), ("west", r"rst_n|scan_.*"), ("east", r"axi_rst_n")]),
]


class PinFault(Exception):
    pass


def read_pins(path):
    """Return the die in um and, for each signal pin, its direction, layer and centre in um."""
    with open(path) as handle:
        text = handle.read()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) * scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for match in PIN.finditer(section):
        name, body = match.groups()
        if "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = LAYER.search(body)
        placed = PLACED.search(body)
        direction = DIRECTION.search(body)
        if not (layer and placed and direction):
            raise PinFault("pin %s has no layer, place or direction" % name)
        if placed.group(3) != "N":
            raise PinFault("pin %s is turned %s, and only N is read" % (name, placed.group(3)))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        x = (int(placed.group(1)) + (x0 + x1) / 2) * scale
        y = (int(placed.group(2)) + (y0 + y1) / 2) * scale
        pins[name] = (direction.group(1).lower(), layer.group(1), x, y)
    return die, pins


def read_ports(path, top):
    """Return each bit of the top module's ports with its direction."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise PinFault("%s defines no module %s" % (path, top))
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, high, low, name in DECLARATION.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    if not ports:
        raise PinFault("module %s in %s declares no ports" % (top, path))
    return ports


def distance_to(die, edge, x, y):
    return {"west": abs(x - die[0]), "east": abs(die[2] - x),
            "south": abs(y - die[1]), "north": abs(die[3] - y)}[edge]


def assign(die, pins, ports):
    """Give every pin to its neighbour, and fail on a pin off its edge or unlike the netlist."""
    faults = []
    for name in sorted(set(pins) - set(ports)):
        faults.append("pin %s is missing from the netlist" % name)
    for name in sorted(set(ports) - set(pins)):
        faults.append("port %s of the netlist has no pin" % name)
    for name in sorted(set(pins) & set(ports)):
        if pins[name][0] != ports[name]:
            faults.append("pin %s is %s in the layout and %s in the netlist" % (name, pins[name][0], ports[name]))

    members = {neighbour: [] for neighbour, _ in NEIGHBOURS}
    for name, (direction, layer, x, y) in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        owners = [(neighbour, edge) for neighbour, rules in NEIGHBOURS for edge, pattern in rules
                  if re.fullmatch(pattern, base)]
        if len(owners) != 1:
            faults.append("pin %s belongs to %d neighbours" % (name, len(owners)))
            continue
        neighbour, edge = owners[0]
        gap = distance_to(die, edge, x, y)
        if gap > 0.5:
            faults.append("pin %s at (%.3f, %.3f) is %.3f um off the %s edge" % (name, x, y, gap, edge))
            continue
        along = y - die[1] if edge in ("west", "east") else x - die[0]
        members[neighbour].append((edge, along, name, direction, layer, x, y))
    return members, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("netlist", help="final netlist of the top")
    parser.add_argument("out_dir", help="folder for one CSV file a neighbour")
    parser.add_argument("--top", default="jsu_top", help="top module")
    args = parser.parse_args()

    print("pin_order: reading %s and %s" % (args.def_file, args.netlist))
    try:
        die, pins = read_pins(args.def_file)
        ports = read_ports(args.netlist, args.top)
    except (PinFault, OSError, ValueError, AttributeError) as fault:
        print("pin_order: %s" % fault)
        return 1
    members, faults = assign(die, pins, ports)
    for fault in faults[:20]:
        print("pin_order: %s" % fault)
    if faults:
        print("pin_order: %d faults, no pin order written" % len(faults))
        return 1

    # Order each edge from its south or west end, as the neighbour meets it.
    os.makedirs(args.out_dir, exist_ok=True)
    for neighbour, rows in members.items():
        if not rows:
            print("pin_order: %s has no pins" % neighbour)
            return 1
        rows.sort()
        path = os.path.join(args.out_dir, "%s.csv" % neighbour)
        with open(path, "w", newline="") as handle:
            handle.write("# Generated by scripts/pin_order.py from the routed %s layout and netlist; do not edit.\n"
                         % args.top)
            handle.write("# offset_um runs from the south end of a west or east edge, and from the west end of "
                         "a south or north edge.\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um", "offset_um"])
            order = {}
            for edge, along, name, direction, layer, x, y in rows:
                order[edge] = order.get(edge, -1) + 1
                writer.writerow([edge, order[edge], name, direction, layer, "%.3f" % x, "%.3f" % y, "%.3f" % along])
        for edge in sorted(order):
            span = [row[1] for row in rows if row[0] == edge]
            print("pin_order: %s, %s edge, %d pins from %.3f to %.3f um, in %s"
                  % (neighbour, edge, len(span), min(span), max(span), path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
