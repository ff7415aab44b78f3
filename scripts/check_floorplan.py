#!/usr/bin/env python3
"""Partition floorplan and scan check"""
import argparse
import math
import os
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    """Read the plain 'set name value' lines of a settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Return the size in um of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Read die, rows, components, pins, nets and supply layers of a DEF."""
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) * scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x * scale, y * scale, count * step * scale))

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            sys.exit("check_floorplan: %s has no %s section" % (path, name))
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        location = None
        if place:
            location = (int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4), place.group(1))
        design["components"][unescape(words[1])] = (words[2], location)
    for entry in section("PINS"):
        name = unescape(entry.split()[1])
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(2)) * scale, int(place.group(3)) * scale) if place else None,
                                special)
    for entry in section("NETS"):
        name = unescape(entry.split()[1])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    for entry in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
    return design


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.open_keys = set()

    def item(self, ok, text, key=None):
        listed = key in self.pending
        word = "pass" if ok else "OPEN" if listed else "FAIL"
        print("check_floorplan: %s %s" % (word, text))
        if not ok and listed:
            self.open_keys.add(key)
        elif not ok:
            self.failures += 1

    def stale_rows(self):
        """A pending row of this script under which nothing fails is itself a failure."""
        for key in sorted(set(self.pending) - self.open_keys):
            self.item(False, "pending row %s lists an item that no longer fails" % key)


def read_pending(path):
    """Rows of the project's pending list whose key names an item of this script."""
    rows = {}
    if os.path.isfile(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def box_of(component, sizes):
    master, location = component
    x, y, orient, _ = location
    width, height = sizes[master]
    if ORIENT[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return x, y, x + width, y + height


def check_utilization(report, design, sizes, settings):
    target = float(settings["target_utilization"]) * 100
    cells = 0.0
    for name, (master, location) in design["components"].items():
        if master in sizes and not master.startswith("fake"):
            width, height = sizes[master]
            cells += width * height
    row_height = float(settings["row_height"])
    rows = sum(length * row_height for _, _, length in design["rows"])
    if rows <= 0:
        report.item(False, "floorplan has no rows")
        return
    utilization = 100 * cells / rows
    report.item(abs(utilization - target) <= 2.0,
                "starting utilization %.1f%% (cells and taps %.0f um2 over rows %.0f um2), target %.0f%% +-2"
                % (utilization, cells, rows, target))


def check_macros(report, design, sizes, settings):
    halo = float(settings["macro_halo"])
    die = design["die"]
    rows = design["rows"]
    macros = {name: comp for name, comp in design["components"].items() if comp[0].startswith("fake") and comp[1]}
    boxes = [box_of(comp, sizes) for comp in macros.values()]
    core = (min([r[0] for r in rows] + [b[0] for b in boxes]), min([r[1] for r in rows] + [b[1] for b in boxes]),
            max([r[0] + r[2] for r in rows] + [b[2] for b in boxes]),
            max([r[1] + float(settings["row_height"]) for r in rows] + [b[3] for b in boxes]))
    banks = {name: comp for name, comp in macros.items() if comp[0] == "fakeregfile_128x64"}
    tables = {name: comp for name, comp in macros.items() if comp[0] == "fakeram7_64x256"}
    report.item(len(banks) == 6 and len(tables) == 1,
                "%d register files and %d cluster tables placed" % (len(banks), len(tables)))
    # A macro is flush with a core edge when it lies within one M4 track of it, since its pins go on the tracks.
    tolerance = 0.05
    # The pins lie on the west edge of an unturned bank or table, so MY faces them east.
    facing = {"R0": "west", "MY": "east"}
    placed = {name: component for name, component in macros.items() if component[1] is not None}
    for name in sorted(set(macros) - set(placed)):
        report.item(False, "%s is not placed" % name)
    columns = sorted({round(box_of(component, sizes)[0], 3) for name, component in placed.items() if name in banks})
    report.item(len(columns) == 3, "register files in %d columns, 3 wanted" % len(columns))
    for name, component in sorted(placed.items()):
        orient = ORIENT[component[1][2]]
        box = box_of(component, sizes)
        side = facing.get(orient)
        report.item(side is not None, "%s in %s, pins facing %s, east or west wanted" % (name, orient, side or "south or north"))
        if component[0] == "fakeregfile_128x64":
            report.item(abs(box[3] - core[3]) < tolerance or any(
                abs(box[3] - other[1]) < tolerance + 0.001 and abs(box[0] - other[0]) < 0.001
                for other in (box_of(c, sizes) for n, c in placed.items() if n != name)),
                "%s flush with the north edge or stacked on a bank" % name)
        else:
            report.item(abs(box[1] - core[1]) < tolerance, "%s flush with the south edge" % name)
        # Its back edge lies on the core edge or against another macro's back, and its pin edge faces open core.
        back = box[2] if side == "west" else box[0]
        front = box[0] if side == "west" else box[2]
        others = [box_of(c, sizes) for n, c in placed.items() if n != name]
        overlapping = [other for other in others if other[1] < box[3] - tolerance and other[3] > box[1] + tolerance]
        if side == "west":
            backed = abs(back - core[2]) < tolerance or any(0 <= other[0] - back < 0.1 for other in overlapping)
            room = min([front - other[2] for other in overlapping if other[2] <= front + 0.001] + [front - core[0]])
        else:
            backed = abs(back - core[0]) < tolerance or any(0 <= back - other[2] < 0.1 for other in overlapping)
            room = min([other[0] - front for other in overlapping if other[0] >= front - 0.001] + [core[2] - front])
        report.item(backed, "%s has its back on the core edge or on another macro's back" % name)
        report.item(room >= 14.0 + 2 * halo, "%s faces %.1f um of core on its pin edge, a channel of 14 um and halos wanted"
                    % (name, room))
        report.item(component[1][3] in ("FIXED", "FIRM"), "%s is fixed" % name)

        # No row may start within the halo of a macro edge that faces the core.
        intruders = 0
        for x, y, length in rows:
            top = y + float(settings["row_height"])
            if x < box[2] + halo - tolerance and x + length > box[0] - halo + tolerance \
                    and y < box[3] + halo - tolerance and top > box[1] - halo + tolerance:
                intruders += 1
        report.item(intruders == 0, "%s keeps a %.1f um halo free of rows (%d rows inside)" % (name, halo, intruders))

    # Keep the fill engine within reach of every bank.
    patterns = [re.compile(fnmatch_to_regex(p)) for p in settings["engine_patterns"]]
    points = [comp[1] for name, comp in design["components"].items()
              if comp[1] and any(p.match(name) for p in patterns)]
    if not points:
        report.item(False, "no cell matches the fill engine patterns %s" % settings["engine_patterns"])
        return
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    # The reach is a placement guide, reported as a figure. The loop's slack judges the one-cycle test-and-set.
    reach = float(settings["engine_reach"])
    for name, component in sorted(banks.items()):
        x0, y0, x1, y1 = box_of(component, sizes)
        dx = max(x0 - cx, 0, cx - x1)
        dy = max(y0 - cy, 0, cy - y1)
        distance = math.hypot(dx, dy)
        print("check_floorplan: figure fill engine centre (%.1f, %.1f) of %d cells is %.1f um from %s, guide %.0f"
              % (cx, cy, len(points), distance, name, reach))


def fnmatch_to_regex(pattern):
    return "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"


def check_pins(report, design, settings):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if not pin[2]}
    off_edge = [name for name, (layer, place, _) in signals.items() if place is None or place[1] > die[1] + 0.5]
    report.item(not off_edge, "%d signal pins on the south edge (%d elsewhere%s)"
                % (len(signals) - len(off_edge), len(off_edge), ", such as " + off_edge[0] if off_edge else ""))
    wrong_layer = [name for name, (layer, _, _) in signals.items() if layer != settings["pin_layer"]]
    report.item(not wrong_layer, "signal pins on %s (%d on other layers)" % (settings["pin_layer"], len(wrong_layer)))
    buses = {}
    for name, (_, place, _) in signals.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match and place:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), place[0]))
    for bus, bits in sorted(buses.items()):
        xs = [x for _, x in sorted(bits)]
        ordered = all(a < b for a, b in zip(xs, xs[1:])) or all(a > b for a, b in zip(xs, xs[1:]))
        report.item(ordered, "bus %s in bit order along the edge" % bus)
    rows = round((die[3] - die[1]) / float(settings["row_height"]), 6)
    report.item(rows == int(rows) and int(rows) % 2 == 0,
                "partition height %.3f um is %g rows, an even number" % (die[3] - die[1], rows))


def check_scan(report, design, settings):
    chains = int(settings["scan_chains"])
    components = design["components"]
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in components.items() if re.match(r"DFF[HL]Q", master)]
    report.item(not plain_flops, "every flop is a scan flop (%d plain flops)" % len(plain_flops))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    repeaters = {name for name, (master, _) in components.items() if re.match(r"(BUF|INV|HB|CKINV)", master)}

    def next_stop(net):
        """Follow a net through buffers and inverters to the scan inputs and ports it reaches."""
        stops = []
        todo = [net]
        while todo:
            current = todo.pop()
            for inst, pin in design["nets"].get(current, []):
                if inst in scan_flops and pin == "SI":
                    stops.append(inst)
                elif inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(pin)
                elif inst in repeaters and pin == "A" and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return stops

    lengths = []
    seen = set()
    for index in range(chains):
        port = "scan_in[%d]" % index
        stops = next_stop(net_of.get(("PIN", port)))
        length = 0
        end = None
        while len(stops) == 1 and stops[0] in scan_flops and stops[0] not in seen:
            seen.add(stops[0])
            length += 1
            end = stops[0]
            stops = next_stop(net_of.get((stops[0], "QN")))
        if len(stops) == 1 and stops[0].startswith("scan_out"):
            end = stops[0]
        elif len(stops) != 1:
            end = "%s, then %d branches" % (end, len(stops))
        wanted = "scan_out[%d]" % index
        report.item(end == wanted, "chain %d from %s ends at %s with %d flops" % (index, port, end, length))
        lengths.append(length)
    report.item(len(seen) == len(scan_flops), "%d of %d scan flops on the chains" % (len(seen), len(scan_flops)))
    if lengths and max(lengths) > 0:
        report.item(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
                    "chain lengths %s balanced" % lengths)
    enable = design["nets"].get(net_of.get(("PIN", settings["scan_enable"])), [])
    report.item(0 < len(enable) <= 33, "scan enable port drives %d pins, a buffer tree" % (len(enable) - 1))


def check_layers(report, design, settings):
    top = settings["signal_layers"].split("-")[-1]
    limit = LAYERS.index(top)
    supply = sorted(design["special_layers"], key=lambda layer: LAYERS.index(layer) if layer in LAYERS else -1)
    above = [layer for layer in supply if layer in LAYERS and LAYERS.index(layer) > limit]
    report.item(top == "M6", "signal routing up to %s, M6 wanted" % top)
    report.item(not above, "supply metal on %s, none above M6" % " ".join(supply))
    pins_above = [name for name, (layer, _, _) in design["pins"].items() if layer in LAYERS and LAYERS.index(layer) > limit]
    report.item(not pins_above, "no pin above M6 (%d found)" % len(pins_above))


def check_loop(report, path):
    """Judge the frontier-to-visited loop from a report of flow/loop.tcl."""
    if not os.path.isfile(path):
        report.item(False, "loop report %s is missing" % path)
        return
    text = open(path).read()
    summary = re.search(r"^loop: (max|min) slack (-?[\d.]+) ps at (\w+) over (\d+) endpoints, (.+)$", text, re.M)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not (summary and start and end):
        report.item(False, "loop report %s has no summary line or worst path" % path)
        return
    check, slack, corner, endpoints, wires = summary.groups()
    if int(endpoints) == 0:
        report.item(False, "loop report %s covers no endpoint" % path)
        return
    slack = float(slack)
    report.item(slack >= 0, "loop %s slack %+.1f ps at %s from %s to %s (%s endpoints, %s)"
                % ("setup" if check == "max" else "hold", slack, corner, start.group(1), end.group(1), endpoints, wires))


def check_thresholds(report, design, settings):
    limit = float(settings["slvt_limit"])
    cells = [master for master, _ in design["components"].values()
             if not master.startswith(("fake", "TAPCELL"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    report.item(share < limit, "SLVT share %.1f%% (%d of %d cells, taps left out), under %.0f%%"
                % (100 * share, slvt, len(cells), 100 * limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", required=True, help="the partition's flow settings")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--loop", action="append", default=[], help="loop report of flow/loop.tcl, once a corner")
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    args = parser.parse_args()
    for path in (args.floorplan, args.placed, args.settings):
        if not os.path.isfile(path):
            sys.exit("check_floorplan: %s is missing" % path)
    if not args.platform or not os.path.isdir(args.platform):
        sys.exit("check_floorplan: no platform folder (PLATFORM_DIR)")
    settings = read_settings(args.settings)
    for key in ("target_utilization", "row_height", "macro_halo", "pin_layer", "engine_patterns",
                "engine_reach", "scan_chains", "scan_enable", "signal_layers", "slvt_limit"):
        if key not in settings:
            sys.exit("check_floorplan: %s sets no %s" % (args.settings, key))
    lef_folder = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_folder, name) for name in os.listdir(lef_folder)
            if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_.*\.lef$", name) or name in
            ("fakeregfile_128x64.lef", "fakeram7_64x256.lef")]
    sizes = read_lef_sizes(lefs)
    report = Report(read_pending(args.pending))
    print("check_floorplan: reading %s" % args.floorplan)
    floorplan = read_def(args.floorplan)
    check_utilization(report, floorplan, sizes, settings)
    print("check_floorplan: reading %s" % args.placed)
    placed = read_def(args.placed)
    missing = sorted({master for master, _ in placed["components"].values()} - set(sizes))
    report.item(not missing, "every master has a size (%s missing)" % ", ".join(missing[:3]))
    check_macros(report, placed, sizes, settings)
    check_pins(report, placed, settings)
    check_scan(report, placed, settings)
    check_layers(report, placed, settings)
    check_thresholds(report, placed, settings)
    if not args.loop:
        report.item(False, "no loop report given")
    for path in args.loop:
        check_loop(report, path)
    report.stale_rows()
    print("check_floorplan: %d failed, %d open" % (report.failures, len(report.open_keys)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
