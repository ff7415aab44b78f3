#!/usr/bin/env python3
"""Placed cells by kind"""
import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

# Name prefixes that the flow's steps give the cells they add
ADDED = [
    ("hold", "hold buffers"),
    ("rebuffer", "setup buffers and remapping"),
    ("split", "setup buffers and remapping"),
    ("remap", "setup buffers and remapping"),
    ("load_slew", "design repair buffers"),
    ("max_length", "design repair buffers"),
    ("max_cap", "design repair buffers"),
    ("fanout", "design repair buffers"),
    ("wire", "design repair buffers"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("delay", "clock tree"),
    ("port_buffer", "port buffers"),
]
ORDER = ["synthesized logic", "scan flops", "clock gates", "clock tree", "port buffers", "design repair buffers",
         "setup buffers and remapping", "hold buffers", "partitions and SRAMs", "taps"]


def fail(text):
    print("cell_kinds: %s" % text)
    sys.exit(1)


def read_def(path):
    """Return the master of every component and, for every net, its pins."""
    with open(path) as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail("%s has no COMPONENTS or NETS section" % path)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    if not masters:
        fail("%s lists no component" % path)
    pins = {}
    for entry in nets.group(1).split(";"):
        entry = entry.strip()
        if entry.startswith("-"):
            # Only the connections, ahead of the first '+', name pins; the routing has coordinates.
            pins[entry.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return masters, pins


def kind_of(name, master):
    leaf = name.split(".")[-1]
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("fake") or master == "jsu_sector":
        return "partitions and SRAMs"
    for prefix, kind in ADDED:
        if re.match(re.escape(prefix) + r"[\d_]", leaf):
            return kind
    if master.startswith(("SDFH", "DFF", "DLL", "ASYNC")):
        return "scan flops" if master.startswith("SDFH") else "synthesized logic"
    if master.startswith("ICG"):
        return "clock gates"
    return "synthesized logic"


def net_source(pins, masters):
    """Return the pin that drives a net: a cell output, else a macro's pin, else a port."""
    for inst, pin in pins:
        if inst != "PIN" and pin in OUTPUTS:
            return inst, pin
    for inst, pin in pins:
        if inst != "PIN" and kind_of(inst, masters[inst]) == "partitions and SRAMs":
            return inst, pin
    for inst, pin in pins:
        if inst == "PIN":
            return inst, pin
    return "none", "none"


def source_name(source, masters):
    inst, pin = source
    bus = re.sub(r"\\?\[\d+\\?\]$", "", pin)
    if inst == "PIN":
        return "input port %s" % bus
    if inst == "none":
        return "no driver"
    if kind_of(inst, masters[inst]) == "partitions and SRAMs":
        return "macro pin %s" % bus
    path = inst.replace("\\", "").split(".")
    return "cells of %s" % path[0] if len(path) > 1 else None


def load_module(net, nets, driven, repairs, masters):
    """Return the module whose named cells a net reaches first, through repair buffers and unnamed gates."""
    seen = {net}
    level = [net]
    for _ in range(64):
        modules = collections.Counter()
        following = []
        for current in level:
            for inst, pin in nets[current]:
                if inst == "PIN":
                    modules["output ports"] += 1
                    continue
                if pin in OUTPUTS:
                    continue
                if kind_of(inst, masters[inst]) == "partitions and SRAMs":
                    modules["macro inputs"] += 1
                    continue
                path = inst.replace("\\", "").split(".")
                if inst not in repairs and len(path) > 1:
                    modules[path[0]] += 1
                    continue
                for output in OUTPUTS:
                    after = driven.get((inst, output))
                    if after and after not in seen:
                        seen.add(after)
                        following.append(after)
        if modules:
            return modules.most_common(1)[0][0]
        if not following:
            break
        level = following
    return "no named cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of a level")
    args = parser.parse_args()
    masters, nets = read_def(args.def_file)
    kinds = {name: kind_of(name, master) for name, master in masters.items()}
    unknown = {kind for kind in kinds.values() if kind is not None} - set(ORDER)
    if unknown:
        fail("kinds without a row: %s" % ", ".join(sorted(unknown)))

    counts = collections.Counter(kind for kind in kinds.values() if kind)
    print("cell_kinds: %s" % args.def_file)
    for kind in ORDER:
        print("cell_kinds: %-28s %7d" % (kind, counts[kind]))
    placed = sum(count for kind, count in counts.items() if kind != "taps")
    print("cell_kinds: %-28s %7d" % ("placed cells, taps aside", placed))

    # Follow each chain of hold buffers to the pin that it serves.
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS:
                driven[(inst, pin)] = net
    sinks = {net: [(inst, pin) for inst, pin in pins if pin not in OUTPUTS] for net, pins in nets.items()}
    holds = {name for name, kind in kinds.items() if kind == "hold buffers"}
    served = collections.Counter()
    for buffer in holds:
        current = buffer
        for _ in range(len(holds) + 1):
            loads = sinks.get(driven.get((current, "Y")), [])
            if len(loads) == 1 and loads[0][0] in holds:
                current = loads[0][0]
                continue
            break
        ends = [(inst, pin) for inst, pin in loads if inst not in holds]
        pin = ends[0][1] if ends else "none"
        served["a scan input (SI)" if pin == "SI" else "a data input (D)" if pin == "D" else "other pins"] += 1
    for what in ("a data input (D)", "a scan input (SI)", "other pins"):
        print("cell_kinds: hold buffers ending at %-19s %7d" % (what, served[what]))

    # Trace each design repair buffer back through other repair buffers to its net's own driver.
    repairs = {name for name, kind in kinds.items() if kind == "design repair buffers"}
    input_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in repairs and pin == "A":
                input_net[inst] = net
    sources = collections.Counter()
    for buffer in repairs:
        current = buffer
        for _ in range(len(repairs) + 1):
            if current not in input_net:
                fail("repair buffer %s has no input net" % current)
            source = net_source(nets[input_net[current]], masters)
            if source[0] not in repairs:
                break
            current = source[0]
        name = source_name(source, masters)
        if name is None:
            name = "unnamed gates into %s" % load_module(input_net[current], nets, driven, repairs, masters)
        sources[name] += 1
    for source, count in sorted(sources.items(), key=lambda item: (-item[1], item[0])):
        print("cell_kinds: design repair buffers after %-36s %7d" % (source, count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
