#!/usr/bin/env python3
# Jet path test cases

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import jsu_model as model  # noqa: E402

ROWS = 64
COLUMNS = 12
MIN_EVENT_GAP = 32      # close to the next event's first record
MIN_CLOSE_GAP = 32      # close to close
ADMIT_DELAY = 7         # close to the edge that keeps or drops the event
LATENCY_LIMIT = 44      # close to the last record offered, ready held high


# records

def window_record(k, towers):
    """Record of sector k for towers {(eta, col): (et, fraction)}, seed first."""
    window = [[0] * COLUMNS for _ in range(ROWS)]
    for (eta, col), (et, fraction) in towers.items():
        window[eta][col] = et | (fraction << 10)
    fields = model.cluster_fields(window, list(towers))
    return fields if fields["e"] > 0 else None


def global_cluster(towers):
    """Records of a cluster given by global (eta, phi), one per sector that owns a tower."""
    records = []
    for k in range(8):
        local = {}
        for (eta, phi), value in sorted(towers.items()):
            col = (phi - 8 * k + 2) % 64
            if col < COLUMNS:
                local[(eta, col)] = value
        owned = [pos for pos in local if 2 <= pos[1] <= 9]
        if not owned:
            continue
        # seed: the first tower in (eta, column) order, as the fill finds it
        ordered = dict(sorted(local.items()))
        fields = window_record(k, ordered)
        if fields:
            records.append((k, fields))
    return records


def random_blob(rng, k, size, et_high):
    """A connected blob in sector k's window."""
    eta = rng.randrange(ROWS)
    col = rng.randrange(COLUMNS)
    cells = [(eta, col)]
    seen = {(eta, col)}
    while len(cells) < size:
        base_eta, base_col = rng.choice(cells)
        n_eta = base_eta + rng.randrange(-1, 2)
        n_col = base_col + rng.randrange(-1, 2)
        if 0 <= n_eta < ROWS and 0 <= n_col < COLUMNS and (n_eta, n_col) not in seen:
            seen.add((n_eta, n_col))
            cells.append((n_eta, n_col))
    towers = {pos: (rng.randrange(1, et_high + 1), rng.randrange(16)) for pos in cells}
    return window_record(k, towers)


def near_blob(rng, axes, size, et_high):
    """A blob whose seed sits near one of the axes, in the sector that owns it."""
    re, rp = rng.choice(axes)
    eta = min(63, max(0, 8 * re + 4 + rng.randrange(-9, 10)))
    phi = (8 * rp + 4 + rng.randrange(-12, 13)) % 64
    k = phi // 8
    col = phi - 8 * k + 2
    cells = [(eta, col)]
    seen = {(eta, col)}
    tries = 0
    while len(cells) < size and tries < 50 * size:
        tries += 1
        base_eta, base_col = rng.choice(cells)
        n_eta = base_eta + rng.randrange(-1, 2)
        n_col = base_col + rng.randrange(-1, 2)
        if 0 <= n_eta < ROWS and 0 <= n_col < COLUMNS and (n_eta, n_col) not in seen:
            seen.add((n_eta, n_col))
            cells.append((n_eta, n_col))
    towers = {pos: (rng.randrange(1, et_high + 1), rng.randrange(16)) for pos in cells}
    fields = window_record(k, towers)
    return (k, fields) if fields else None


# events

class Event:
    def __init__(self, axes, radius, records, truncated=0, incomplete=0, name="random"):
        self.axes = axes                # list of (re, rp), jets 0 upwards
        self.radius = radius
        self.records = records          # list of (k, fields)
        self.truncated = truncated
        self.incomplete = incomplete
        self.name = name
        self.checks = []                # (jet, field, value)
        self.burst = False


def expected_jets(event, n_jets):
    members = [[] for _ in event.axes]
    unassociated = 0
    for k, fields in event.records:
        index = model.associate(k, fields, event.axes, event.radius)
        if index is None:
            unassociated += 1
        else:
            members[index].append((k, fields))
    flags = dict(truncated=event.truncated, incomplete=event.incomplete, lost=0,
                 unassociated=int(unassociated > 0))
    jets = []
    for index in range(n_jets):
        if index < len(event.axes):
            fields = model.jet_fields(members[index], event.axes[index], index)
        else:
            fields = dict(index=index)
        fields.update(flags)
        jets.append(model.pack_jet(fields))
    return jets, unassociated


def random_axes(rng, n_jets):
    count = rng.choice([0, 1, 2, n_jets // 2, n_jets, n_jets, rng.randrange(n_jets + 1)])
    return [(rng.randrange(8), rng.randrange(8)) for _ in range(count)]


def random_event(rng, n_jets):
    axes = random_axes(rng, n_jets)
    radius = rng.choice([0, 20, 63, 64, 65, 100, 144, 300, 1000, 4095, rng.randrange(4096)])
    count = rng.choice([0, 1, 3, 10, 25, 40, rng.randrange(60)])
    et_high = rng.choice([3, 60, 300, 1023])
    records = []
    while len(records) < count:
        size = rng.choice([1, 1, 2, 3, 5, 9, 20, 60])
        if axes and rng.random() < 0.8:
            record = near_blob(rng, axes, size, et_high)
        else:
            k = rng.randrange(8)
            fields = random_blob(rng, k, size, et_high)
            record = (k, fields) if fields else None
        if record:
            records.append(record)
    event = Event(axes, radius, records, int(rng.random() < 0.15), int(rng.random() < 0.15))
    event.burst = rng.random() < 0.3
    return event


def planar_flow_event():
    # three towers of ET 60 at the seed, eta + 1 and phi + 1: planar flow 0.75
    towers = {(20, 29): (60, 4), (21, 29): (60, 4), (20, 30): (60, 4)}
    event = Event([(2, 3)], 64, global_cluster(towers), name="planar_flow")
    event.checks.append((0, "planar_flow", 191))
    return event


def split_event():
    # a cluster over phi 6 to 9, one record in each of sectors 0 and 1
    towers = {(30, 6): (100, 8), (30, 7): (120, 2), (30, 8): (90, 15), (31, 9): (70, 0)}
    records = global_cluster(towers)
    assert len(records) == 2
    event = Event([(3, 1)], 64, records, name="split")
    event.checks.append((0, "lead_fraction", 255))
    return event


def saturated_event(rp):
    # every tower at ET 1023, one record a sector, all in one jet: the widest sums
    records = []
    for k in range(8):
        towers = {(eta, col): (1023, 15) for eta in range(ROWS) for col in range(COLUMNS)}
        records.append((k, window_record(k, towers)))
    return Event([(3, rp), (0, 0)], 4095, records, name=f"saturated_{rp}")


def wide_event(rng, rp):
    # large blocks at the phi wrap, spread in eta, in a jet with a wide radius
    records = []
    for _ in range(12):
        k = rng.choice([0, 7, 6, 1])
        top = rng.randrange(40)
        towers = {(eta, col): (rng.randrange(800, 1024), rng.randrange(16))
                  for eta in range(top, top + 24) for col in range(COLUMNS) if rng.random() < 0.9}
        record = window_record(k, dict(sorted(towers.items())))
        if record:
            records.append((k, record))
    return Event([(rng.randrange(8), rp), (4, (rp + 4) % 8)], 4095, records, name=f"wide_{rp}")


# timing

def schedule(rng, events, stalls, ready_random):
    """Cycle of every input; returns the per-cycle lines and the close cycles."""
    lines = []

    def idle(count, axes_word=None):
        for _ in range(count):
            lines.append(dict(rst_n=1, valid=0, data=rng.getrandbits(160), link=rng.randrange(8),
                              close=0, truncated=rng.randrange(2), incomplete=rng.randrange(2),
                              axes=axes_word or garbage_axes(rng)))

    # reset
    for _ in range(6):
        lines.append(dict(rst_n=0, valid=rng.randrange(2), data=rng.getrandbits(160),
                          link=0, close=rng.randrange(2), truncated=0, incomplete=0,
                          axes=garbage_axes(rng)))
    idle(4)
    closes = []
    for event in events:
        word = axes_word(event)
        idle(rng.randrange(1, 4), word)
        for k, fields in event.records:
            lines.append(dict(rst_n=1, valid=1, data=model.pack_record(fields), link=k, close=0,
                              truncated=rng.randrange(2), incomplete=rng.randrange(2), axes=word))
            if not event.burst:
                idle(rng.choice([0, 0, 1, 2, 5]), word)
        idle(rng.choice([0, 0, 1, 3]), word)
        closes.append(len(lines))
        lines.append(dict(rst_n=1, valid=0, data=rng.getrandbits(160), link=0, close=1,
                          truncated=event.truncated, incomplete=event.incomplete, axes=word))
        idle(max(MIN_EVENT_GAP, MIN_CLOSE_GAP) - 1 + rng.choice([0, 0, 5, 40, 200, 400]))
    idle(600)

    # ready: random toggling, and low over each stall window
    for line in lines:
        line["ready"] = 1 if not ready_random else int(rng.random() < 0.7)
    for start, end in stalls(closes):
        for index in range(start, min(end, len(lines))):
            lines[index]["ready"] = 0
    return lines, closes


def garbage_axes(rng):
    return (rng.getrandbits(12), rng.getrandbits(36), rng.getrandbits(36), rng.getrandbits(12))


def axes_word(event):
    valid = (1 << len(event.axes)) - 1
    eta = phi = 0
    for j, (re, rp) in enumerate(event.axes):
        eta |= re << (3 * j)
        phi |= rp << (3 * j)
    return (valid, eta, phi, event.radius)


# files

def write_case(path, n_jets, events, lines, closes, latency_events):
    with open(path / "stimulus.txt", "w") as out:
        for line in lines:
            valid, eta, phi, radius = line["axes"]
            mask = (1 << n_jets) - 1
            out.write(f"{line['rst_n']} {line['valid']} {line['data']:040x} {line['link']} {line['close']} "
                      f"{line['truncated']} {line['incomplete']} {valid & mask:03x} "
                      f"{eta & ((1 << (3 * n_jets)) - 1):09x} {phi & ((1 << (3 * n_jets)) - 1):09x} "
                      f"{radius:03x} {line['ready']}\n")
    with open(path / "expected.txt", "w") as out:
        out.write(f"jets {n_jets}\n")
        for index, event in enumerate(events):
            jets, unassociated = expected_jets(event, n_jets)
            out.write(f"event {index} {closes[index]} {len(event.records)} {unassociated} "
                      f"{int(index in latency_events)} {event.name}\n")
            for jet, field, value in event.checks:
                out.write(f"check {jet} {field} {value}\n")
            for word in jets:
                out.write(f"{word:016x}\n")


def build(seed, n_jets, case, count):
    rng = random.Random(seed)
    events = []
    if case == "directed":
        events = [planar_flow_event(), split_event(), saturated_event(3), saturated_event(0),
                  wide_event(rng, 0), wide_event(rng, 7)]
        events += [random_event(rng, n_jets) for _ in range(count)]
    else:
        events = [random_event(rng, n_jets) for _ in range(count)]
        if case == "stall":
            events.insert(3, planar_flow_event())

    def stalls(closes):
        if case != "stall":
            return []
        # hold ready low over the second and fifth events' finish, and a few random spans
        windows = []
        for index in (1, 4):
            if index + 1 < len(closes):
                windows.append((closes[index] + 10, closes[index + 1] + ADMIT_DELAY + 30))
        for _ in range(6):
            start = rng.randrange(closes[0], closes[-1])
            windows.append((start, start + rng.randrange(1, 300)))
        return windows

    lines, closes = schedule(rng, events, stalls, ready_random=(case == "random_ready"))
    latency_events = []
    for index, close in enumerate(closes):
        window = lines[close:close + LATENCY_LIMIT + 1]
        if all(line["ready"] for line in window):
            latency_events.append(index)
    return events, lines, closes, latency_events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jets", type=int, default=8)
    parser.add_argument("--case", choices=["directed", "random", "random_ready", "stall"], default="random")
    parser.add_argument("--events", type=int, default=30)
    args = parser.parse_args()
    path = Path(args.out)
    path.mkdir(parents=True, exist_ok=True)
    events, lines, closes, latency_events = build(args.seed, args.jets, args.case, args.events)
    write_case(path, args.jets, events, lines, closes, latency_events)
    records = sum(len(event.records) for event in events)
    print(f"gen: {args.case}, {args.jets} jets, {len(events)} events, {records} records, {len(lines)} cycles")


if __name__ == "__main__":
    main()
