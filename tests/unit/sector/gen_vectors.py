#!/usr/bin/env python3
# Sector test vectors

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import jsu_model as model  # noqa: E402

ROWS = 64
COLUMNS = 12
FILL_POPS = 384
RECORD_LIMIT = 32

# ready modes of the bench
READY_ALWAYS = 0
READY_RANDOM = 1
READY_LATE = 2

# abort prefixes of the bench
PREFIX_NONE = 0
PREFIX_VALID_DROP = 1
PREFIX_NEW_FIRST = 2


def tower(et, fraction, cls):
    return (cls << 14) | (fraction << 10) | et


def empty_window():
    return [[0] * COLUMNS for _ in range(ROWS)]


def put(window, eta, column, cls, et=None, fraction=None, rng=None):
    rng = rng or random
    et = rng.randrange(1, 1024) if et is None else et
    fraction = rng.randrange(16) if fraction is None else fraction
    window[eta][column] = tower(et, fraction, cls)


def random_window(rng, density, grow_share, seed_share):
    window = empty_window()
    for eta in range(ROWS):
        for column in range(COLUMNS):
            draw = rng.random()
            if draw < density * seed_share:
                put(window, eta, column, rng.choice((2, 3)), rng=rng)
            elif draw < density * (seed_share + grow_share):
                put(window, eta, column, 1, rng=rng)
            elif draw < density:
                put(window, eta, column, 0, et=rng.randrange(0, 4), rng=rng)
    return window


def blob_window(rng, size, eta, column, cls=1, seed_cls=3):
    window = empty_window()
    members = {(eta, column)}
    frontier = [(eta, column)]
    while len(members) < size and frontier:
        here = rng.choice(frontier)
        options = [(here[0] + de, here[1] + dc) for de in (-1, 0, 1) for dc in (-1, 0, 1)
                   if 0 <= here[0] + de < ROWS and 0 <= here[1] + dc < COLUMNS
                   and (here[0] + de, here[1] + dc) not in members]
        if not options:
            frontier.remove(here)
            continue
        spot = rng.choice(options)
        members.add(spot)
        frontier.append(spot)
    for spot in members:
        put(window, *spot, cls, rng=rng)
    put(window, eta, column, seed_cls, rng=rng)
    return window


def isolated_seeds(rng, count, halo=False):
    window = empty_window()
    spots = [(eta, column) for eta in range(0, ROWS, 2) for column in range(0, COLUMNS, 2)
             if halo or 2 <= column <= 9]
    for spot in rng.sample(spots, count):
        put(window, *spot, 2, rng=rng)
    return window


def directed_windows(rng):
    cases = []

    # single towers: owned, halo only, the four corners
    window = empty_window()
    put(window, 10, 5, 3, et=100, fraction=7)
    cases.append(("single owned", window, 2, 1))
    window = empty_window()
    put(window, 20, 0, 3, et=55)
    put(window, 40, 11, 2, et=66)
    cases.append(("single halo", window, 2, 1))
    window = empty_window()
    for eta, column in ((0, 0), (0, 11), (63, 0), (63, 11), (0, 5), (63, 6), (31, 2), (32, 9)):
        put(window, eta, column, 3, rng=rng)
    cases.append(("corners and edges", window, 2, 1))

    # clusters across the boundaries of the window and of the owned columns
    window = empty_window()
    for eta in range(0, 4):
        for column in range(0, 4):
            put(window, eta, column, 1, rng=rng)
    put(window, 1, 1, 3, rng=rng)
    for eta in range(60, 64):
        for column in range(8, 12):
            put(window, eta, column, 1, rng=rng)
    put(window, 63, 11, 2, rng=rng)
    for eta in range(30, 34):
        put(window, eta, 1, 1, rng=rng)
        put(window, eta, 2, 1, rng=rng)
    put(window, 30, 1, 2, rng=rng)
    cases.append(("boundary and halo", window, 2, 1))

    # a seed whose cluster reaches the halo on both sides
    window = empty_window()
    for column in range(COLUMNS):
        put(window, 12, column, 1, rng=rng)
    put(window, 12, 6, 3, rng=rng)
    cases.append(("row across the window", window, 2, 1))

    # grow towers with no energy, and a cluster whose owned energy is 0
    window = empty_window()
    put(window, 5, 5, 3, et=0)
    put(window, 5, 6, 1, et=0)
    put(window, 9, 1, 3, et=10)
    put(window, 10, 1, 1, et=20)
    put(window, 50, 4, 2, et=0)
    put(window, 51, 5, 1, et=300, fraction=15)
    cases.append(("zero energy", window, 2, 1))

    # seed class below the grow class, and every tower a seed
    cases.append(("seed below grow", random_window(rng, 0.4, 0.5, 0.3), 1, 2))
    cases.append(("all seeds", random_window(rng, 0.15, 0.0, 1.0), 0, 3))

    # largest moments: one owned block far from its seed
    window = empty_window()
    for eta in range(ROWS):
        put(window, eta, 2, 1, et=1023, fraction=15)
    for eta in range(40, 64):
        for column in range(2, 10):
            put(window, eta, column, 1, et=1023, fraction=15)
    put(window, 0, 2, 3, et=1023, fraction=15)
    cases.append(("large moments", window, 2, 1))

    # a cluster of 340 towers
    cases.append(("340 towers", blob_window(rng, 340, 30, 6), 2, 1))

    # record limit: 40 single seeds, and 32 exactly
    cases.append(("40 seeds", isolated_seeds(rng, 40), 2, 1))
    cases.append(("32 seeds", isolated_seeds(rng, 32), 2, 1))
    window = isolated_seeds(rng, 32)
    put(window, 63, 0, 2, et=5)
    cases.append(("32 seeds and a halo one", window, 2, 1))

    # truncation: one cluster of 500 towers, every tower grows, and 384 exactly
    cases.append(("500 towers", blob_window(rng, 500, 10, 3), 2, 1))
    cases.append(("grow class 0", random_window(rng, 0.3, 0.5, 0.5), 2, 0))
    window = empty_window()
    for eta in range(32):
        for column in range(COLUMNS):
            put(window, eta, column, 1, rng=rng)
    put(window, 0, 0, 3, rng=rng)
    put(window, 40, 5, 3, rng=rng)
    cases.append(("384 then a seed", window, 2, 1))
    return cases


def expectation(window, seed_class, grow_class, parity):
    """Records and status as the fill counts them: one pop a tower, in seed order."""
    clusters = model.cluster_towers(window, seed_class, grow_class)
    records, _ = model.sector_records(window, seed_class, grow_class, parity)
    complete = []
    pops = 0
    truncated = limit = False
    partial = None
    for members in clusters:
        fields = model.cluster_fields(window, members, parity)
        if len(complete) == RECORD_LIMIT:
            limit = True
            break
        if pops == FILL_POPS:
            truncated = True
            break
        if pops + len(members) > FILL_POPS:
            truncated = True
            partial = model.pack_record(fields) if fields["e"] else 0
            break
        pops += len(members)
        if fields["e"]:
            complete.append(model.pack_record(fields))
    if complete != records[:len(complete)]:
        raise SystemExit("model records differ from the clusters' fields")
    return complete, truncated, limit, partial


def window_words(window):
    for row in window:
        for half in range(2):
            yield sum(row[6 * half + index] << (16 * index) for index in range(6))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=40)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed_windows(rng)
    for index in range(args.random // 4):
        size = rng.randrange(300, 470)
        window = blob_window(rng, size, rng.randrange(ROWS), rng.randrange(COLUMNS))
        for _ in range(rng.randrange(8)):
            put(window, rng.randrange(ROWS), rng.randrange(COLUMNS), 2, rng=rng)
        cases.append((f"blob {index} of {size}", window, 2, 1))
    for index in range(args.random):
        density = rng.choice((0.05, 0.1, 0.2, 0.35, 0.5))
        seed_class = rng.choice((1, 2, 2, 3))
        grow_class = rng.choice((1, 1, 2, seed_class))
        window = random_window(rng, density, rng.uniform(0.2, 0.7), rng.uniform(0.05, 0.3))
        cases.append((f"random {index}", window, seed_class, grow_class))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    words = []
    events = []
    records = []
    names = []
    parity = 1
    counts = dict(exact=0, truncated=0, limit=0, partial=0, reset=0)
    for number, (name, window, seed_class, grow_class) in enumerate(cases):
        # a core reset in the fill of the event before restarts the parity
        reset = number > 0 and rng.random() < 0.08
        parity = 0 if reset else 1 - parity
        complete, truncated, limit, partial = expectation(window, seed_class, grow_class, parity)
        prefix = rng.choice((PREFIX_NONE, PREFIX_NONE, PREFIX_VALID_DROP, PREFIX_NEW_FIRST))
        prefix_words = rng.randrange(1, 128)
        ready = rng.choice((READY_ALWAYS, READY_RANDOM, READY_RANDOM, READY_LATE))
        stray = rng.randrange(2)
        if reset:
            # the first word after the reset is the event's own
            prefix = PREFIX_NONE
            stray = 0
        offset = len(records)
        records += complete
        if partial is not None:
            records.append(partial)
        entries = len(records) - offset
        descriptor = (seed_class | grow_class << 2 | len(complete) << 4 | truncated << 10
                      | limit << 11 | (partial is not None) << 12 | prefix << 13
                      | prefix_words << 16 | ready << 23 | stray << 25 | reset << 26 | parity << 27
                      | offset << 32 | entries << 48)
        events.append(descriptor)
        words += list(window_words(window))
        flags = ("truncated " if truncated else "") + ("limit " if limit else "") + ("reset" if reset else "")
        names.append(f"{number} {name}: {len(complete)} records {flags}".rstrip())
        counts["exact"] += not (truncated or limit)
        counts["truncated"] += truncated
        counts["limit"] += limit
        counts["partial"] += partial is not None
        counts["reset"] += reset

    (out / "words.hex").write_text("".join(f"{word:024x}\n" for word in words))
    (out / "events.hex").write_text(f"{len(events):016x}\n" + "".join(f"{event:016x}\n" for event in events))
    (out / "records.hex").write_text("".join(f"{record:040x}\n" for record in records) or "0\n")
    (out / "events.txt").write_text("\n".join(names) + "\n")
    print(f"vectors: {len(cases)} events, {len(records)} records in {out}")
    print("vectors: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
