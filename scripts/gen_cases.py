#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import jsu_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
FILES = ("count.hex", "events.hex", "config.hex", "jets.hex")

EXPECT_EXACT = 1
EXPECT_LIMIT = 2
EXPECT_FLAGGED = 4
EXPECT_ON_TIME = 8

# A fill this far inside its 384 cycles, with few records, ends well within
# the latency budget, so such an event is judged exactly however large it is.
LONG_FILL_TOWERS = 372
LONG_FILL_RECORDS = 4

# EXPECT bits 15:8 name the sectors whose fill must stop at 384 pops with
# entries still in the frontier queue when the sector's next fill starts.
QUEUE_LEFT_SHIFT = 8
FILL_POPS = 384


def empty_grid():
    return [[0] * model.PHI_COLUMNS for _ in range(model.ETA_RINGS)]


def make_config(**changes):
    settings = dict(model.DEFAULT_CONFIG)
    settings["noise_thresholds"] = [list(group) for group in settings["noise_thresholds"]]
    settings.update(changes)
    return settings


def put(grid, eta, phi, et, fraction=0):
    grid[eta][phi % 64] = min(et, 1023) | fraction << 10


def block(grid, etas, phis, et):
    for eta in etas:
        for phi in phis:
            put(grid, eta, phi, et)


def random_blob(rng, size, eta_range, phi_range):
    eta = rng.randint(*eta_range)
    phi = rng.randint(*phi_range)
    cells = {(eta, phi)}
    while len(cells) < size:
        eta, phi = rng.choice(sorted(cells))
        eta += rng.randint(-1, 1)
        phi += rng.randint(-1, 1)
        if eta_range[0] <= eta <= eta_range[1] and phi_range[0] <= phi <= phi_range[1]:
            cells.add((eta, phi))
    return sorted(cells)


# Event builders

def realistic_event(rng):
    grid = empty_grid()

    # sprinkle low noise over the grid
    for eta in range(64):
        for phi in range(64):
            if rng.random() < 0.08:
                put(grid, eta, phi, rng.randint(1, 3), rng.randint(0, 15))

    # spread each jet's ET over a few towers around its centre
    for _ in range(rng.randint(1, 5)):
        centre_eta = rng.randint(2, 61)
        centre_phi = rng.randint(0, 63)
        fraction = rng.randint(0, 15)
        remaining = rng.randint(50, 400)
        towers = rng.randint(3, 9)
        for index in range(towers):
            share = remaining if index == towers - 1 else rng.randint(1, max(1, remaining // 2))
            remaining -= share
            eta = min(63, max(0, centre_eta + round(rng.gauss(0, 0.8))))
            phi = centre_phi + round(rng.gauss(0, 0.8))
            old = grid[eta][phi % 64] & 0x3FF
            tower_fraction = min(15, max(0, fraction + rng.randint(-3, 3)))
            put(grid, eta, phi, old + share, tower_fraction)
            if remaining == 0:
                break
    return grid


def straddling_event(rng, boundaries):
    grid = empty_grid()
    for slot, boundary in enumerate(boundaries):
        eta = 6 + 16 * slot
        phi = 8 * boundary
        cells = random_blob(rng, rng.randint(3, 14), (eta, eta + 4), (phi - 3, phi + 2))

        # make sure the cluster crosses the boundary
        cells += [(eta + 2, phi - 1), (eta + 2, phi)]
        for cell_eta, cell_phi in cells:
            put(grid, cell_eta, cell_phi, rng.randint(8, 300), rng.randint(0, 15))
    return grid


def single_towers(rng, positions):
    grid = empty_grid()
    for eta, phi in positions:
        put(grid, eta, phi, rng.randint(8, 300), rng.randint(0, 15))
    return grid


# Cases

def case_workload(rng):
    return [(realistic_event(rng), make_config()) for _ in range(24)]


def case_boundary(rng):
    events = [
        (straddling_event(rng, [1, 3, 5, 7]), make_config()),
        (straddling_event(rng, [0, 2, 4, 6]), make_config()),
    ]

    # four towers across sectors 0 and 1, then across the wrap
    for phis in (range(6, 10), (62, 63, 0, 1)):
        grid = empty_grid()
        for phi in phis:
            put(grid, 20, phi, 100, 8)
        events.append((grid, make_config()))

    # grow towers past sector 0's halo with no seed in sector 1
    grid = empty_grid()
    put(grid, 30, 4, 200, 5)
    for phi in range(5, 10):
        put(grid, 30, phi, 5, 5)
    events.append((grid, make_config()))
    return events


def case_physics(rng):
    events = []

    # jet centred on the corner of four regions, 25 ET in each
    corner_noise = [[2, 5, 32] for _ in range(8)]
    for threshold in (20, 30):
        grid = empty_grid()
        block(grid, range(30, 34), range(6, 10), 6)
        for eta, phi in ((30, 6), (30, 9), (33, 6), (33, 9)):
            put(grid, eta, phi, 7)
        events.append((grid, make_config(jet_threshold=threshold, noise_thresholds=corner_noise)))

    # class-3 core with class-1 shoulders under seed class 2
    grid = empty_grid()
    block(grid, range(39, 42), range(35, 38), 4)
    put(grid, 40, 36, 80, 12)
    events.append((grid, make_config()))

    # first cluster a single tower in ring 0
    grid = empty_grid()
    put(grid, 0, 13, 150, 3)
    block(grid, range(40, 43), range(12, 14), 60)
    events.append((grid, make_config()))

    # three towers of ET 60 for planar flow 191
    grid = empty_grid()
    for eta, phi in ((30, 12), (31, 12), (30, 13)):
        put(grid, eta, phi, 60)
    events.append((grid, make_config()))

    # weak seed at eta 19 joined by grow towers to a core at eta 28
    grid = empty_grid()
    put(grid, 19, 12, 8)
    for eta in range(20, 28):
        put(grid, eta, 12, 3)
    block(grid, range(28, 31), range(11, 14), 120)
    events.append((grid, make_config()))

    # saturating block over sector 3's whole window
    grid = empty_grid()
    block(grid, range(64), range(22, 34), 1023)
    events.append((grid, make_config()))

    # second moments that need a nonzero exponent, Sxy of both signs
    grid = empty_grid()
    for eta in range(20, 26):
        for phi in range(44, 50):
            put(grid, eta, phi, rng.randint(300, 1023), rng.randint(0, 15))
    for step in range(8):
        put(grid, 50 + step, 30 - step, 900)
        put(grid, 50 + step, 29 - step, 700)
    events.append((grid, make_config()))

    # 160 towers of ET 1023 in sector 0, so that e needs bit 17
    grid = empty_grid()
    block(grid, range(40, 60), range(8), 1023)
    events.append((grid, make_config()))

    # Each seed lies one ring after three grow towers and three rings after the last seed, so
    # every seed is found as the first far seed of its ring and every grow ring joins from the
    # ring after it
    wide = make_config(jet_radius=4095)
    for offset in range(3):
        grid = empty_grid()
        for k in range(8):
            for index, ring in enumerate(range(offset, 63, 3)):
                phi = 8 * k + 2 + (index + k + 2 * offset) % 4
                block(grid, [ring], range(phi - 1, phi + 2), rng.randint(3, 7))
                put(grid, ring + 1, phi, rng.randint(40, 300), rng.randint(0, 15))
        events.append((grid, wide))

    # Six jets of one small cluster each, whose planar flow divides by (a + b)^2 below 2^17, so
    # that the last remainder bits of the division decide the result
    small_jets = (
        ((0, -1, 2), (0, 0, 11), (1, 0, 5)),
        ((0, 0, 9), (0, 1, 4), (1, 0, 3), (1, 1, 3)),
        ((-1, 1, 6), (0, 0, 8), (1, 0, 2)),
        ((0, 0, 12), (0, 1, 7), (1, -1, 4)),
        ((0, -1, 2), (0, 0, 8), (1, 1, 2)),
        ((-1, 0, 2), (-1, 1, 3), (0, 0, 9)),
    )
    regions = ((1, 1), (1, 4), (4, 1), (4, 4), (6, 2), (6, 6))
    grid = empty_grid()
    for towers, (region_eta, region_phi) in zip(small_jets, regions):
        for eta_step, phi_step, et in towers:
            put(grid, 8 * region_eta + 4 + eta_step, 8 * region_phi + 3 + phi_step, et)
    events.append((grid, make_config(jet_threshold=8)))
    return events


def case_isolated(rng):
    events = []
    for offset in (0, 1):
        positions = []
        for k in range(8):
            for index in range(20):
                eta = 2 * index + 2 * offset
                phi = 8 * k + 2 + 2 * ((index + offset) % 2)
                positions.append((eta, phi))
        events.append((single_towers(rng, positions), make_config()))

    # Every third ring of the even or the odd sectors, alone in its window's ring, in a column
    # that moves from ring to ring. JET_RADIUS 4095 lets each record reach a jet.
    for parity in range(2):
        for offset in range(3):
            positions = []
            for k in range(parity, 8, 2):
                for index, eta in enumerate(range(offset, 64, 3)):
                    positions.append((eta, 8 * k + (5 * index + 2 * k + offset) % 8))
            events.append((single_towers(rng, positions), make_config(jet_radius=4095)))
    return events


def case_truncation(rng):
    # separate blocks of 420 owned towers, then one band round the whole ring
    grid = empty_grid()
    for k in range(8):
        block(grid, range(2, 62), range(8 * k, 8 * k + 7), rng.randint(40, 200))
    events = [(grid, make_config())]
    grid = empty_grid()
    block(grid, range(10, 60), range(64), 50)
    events.append((grid, make_config()))

    # 33 single towers a sector, so that the fill stops at the record limit with one seed left
    positions = [(2 * (index // 2), 8 * k + 2 + 2 * (index % 2)) for k in range(8) for index in range(33)]
    events.append((single_towers(rng, positions), make_config()))
    return events


def case_burst(rng):
    grid = empty_grid()
    for k in range(8):
        slots = [(eta, 8 * k + 2 * column) for eta in range(0, 16, 2) for column in range(4)]
        for eta, phi in slots[:31]:
            put(grid, eta, phi, rng.randint(8, 300), rng.randint(0, 15))

        # 340 owned towers each, touching the next sector's
        block(grid, range(16, 58), range(8 * k, 8 * k + 8), 40)
        block(grid, [58], range(8 * k, 8 * k + 4), 40)
    events = [(grid, make_config())]

    # A grow-only block with one seed fills first, so that 30 single towers
    # per sector close late and pile up at the collector before cycle 536.
    # Its columns lie outside the neighbours' halos, which see no seed of it.
    grid = empty_grid()
    for k in range(8):
        block(grid, range(0, 46), range(8 * k + 1, 8 * k + 7), 5)
        put(grid, 0, 8 * k + 3, 40)
        slots = [(eta, 8 * k + 2 * column) for eta in range(48, 64, 2) for column in range(4)]
        for eta, phi in slots[:30]:
            put(grid, eta, phi, rng.randint(8, 300), rng.randint(0, 15))
    events.append((grid, make_config()))
    return events


def case_full(rng):
    events = []
    for layout in range(2):
        positions = []
        for k in range(8):
            for index in range(32):
                if layout == 0:
                    eta, column = 2 * index, index % 2
                else:
                    eta, column = 2 * (index // 2) + 32, index % 2
                positions.append((eta, 8 * k + 2 + 2 * column))
        events.append((single_towers(rng, positions), make_config()))
    return events


def case_fill(rng):
    # long fills that end before the 384-cycle stop, one sector each
    def long_fills(grid, first_eta):
        block(grid, range(first_eta, first_eta + 62), range(10, 14), rng.randint(12, 30))
        block(grid, range(first_eta, first_eta + 46), range(16, 24), rng.randint(12, 30))
        block(grid, range(first_eta, first_eta + 45), range(40, 48), rng.randint(12, 30))

    # event 0: the only seed of sector 7 sits in ring 50
    grid = empty_grid()
    long_fills(grid, 0)
    block(grid, range(49, 52), range(58, 61), 5)
    put(grid, 50, 59, 120, 6)
    events = [(grid, make_config())]

    # event 1: sector 0 stops at 384 pops in a window full of cluster towers
    grid = empty_grid()
    block(grid, range(64), range(8), 20)
    events.append((grid, make_config()))

    # event 2: a small cluster in sector 0 among towers of ET 1, below every
    # threshold, which no cluster may take
    after_stop = empty_grid()
    block(after_stop, range(64), range(-2, 10), 1)
    block(after_stop, range(3, 6), range(3, 6), 200)
    put(after_stop, 4, 4, 400, 3)
    long_fills(after_stop, 2)
    events.append((after_stop, make_config()))

    # Event 3: a block seeded in its middle ring grows up and down at once, so
    # sector 0 stops at 384 pops with entries queued that stay there until the
    # next fill starts. Event 4 repeats event 2, whose small cluster takes
    # those entries' towers unless the start clears the queue.
    grid = empty_grid()
    block(grid, range(9, 61), range(-2, 9), 5)
    put(grid, 35, 3, 120, 6)
    events.append((grid, make_config(), [0]))
    events.append((after_stop, make_config()))
    return events


def case_config(rng):
    settings = [
        dict(seed_class=3, grow_class=1, jet_threshold=150, jet_radius=30,
             noise_thresholds=[[3, 10, 40]] * 4 + [[2, 6, 20]] * 4),
        dict(seed_class=1, grow_class=1, jet_threshold=60, jet_radius=200,
             noise_thresholds=[[4, 12, 50]] * 8),
        dict(seed_class=2, grow_class=2, jet_threshold=200, jet_radius=100,
             noise_thresholds=[[1 + g, 8 + 2 * g, 30 + 5 * g] for g in range(8)]),
        dict(seed_class=1, grow_class=2, jet_threshold=80, jet_radius=4095,
             noise_thresholds=[[20, 3, 1000]] * 8),
    ]
    return [(realistic_event(rng), make_config(**changes)) for changes in settings]


def case_malformed(rng):
    return [(realistic_event(rng), make_config()) for _ in range(3)]


CASES = {
    "workload": (case_workload, 101),
    "boundary": (case_boundary, 102),
    "physics": (case_physics, 103),
    "isolated": (case_isolated, 104),
    "truncation": (case_truncation, 105),
    "burst": (case_burst, 106),
    "full": (case_full, 107),
    "fill": (case_fill, 110),
    "config": (case_config, 108),
    "malformed": (case_malformed, 109),
}


# Output

def config_words(settings, expect, total_e):
    words = [
        settings["seed_class"] | settings["grow_class"] << 2,
        settings["jet_threshold"],
        settings["jet_radius"],
    ]
    for first, second, third in settings["noise_thresholds"]:
        words.append(first | second << 10 | third << 20)
    words += [expect, total_e]
    return words


# Frontier queue after a fill stopped at 384 pops

def fill_stop(window, seed_class, grow_class):
    """Copy of the fill engine's pop order in one window with fewer than 32 records.

    Returns the pops of the fill and, for a fill stopped at 384 pops, the
    entries in the frontier queue when the sector's next fill starts. An entry is a popped tower with the mask of its
    neighbours that joined. While idle the queue still pops whenever the head
    mask holds one bit, so such a stop leaves it empty by the next start.
    """
    steps = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))
    level = [[tower >> model.CLASS_SHIFT for tower in row] for row in window]
    visited = [[False] * model.WINDOW_COLUMNS for _ in range(model.ETA_RINGS)]

    def first_seed():
        for eta in range(model.ETA_RINGS):
            for column in range(model.WINDOW_COLUMNS):
                if not visited[eta][column] and level[eta][column] >= seed_class:
                    return eta, column
        return None

    def lowest(mask):
        return mask & -mask

    def neighbour(place, mask):
        eta_step, column_step = steps[lowest(mask).bit_length() - 1]
        return place[0] + eta_step, place[1] + column_step

    queue = []
    head, head_mask = None, 0
    current = first_seed()
    pops = 0
    while current is not None:
        eta, column = current
        pops += 1
        visited[eta][column] = True
        grow = 0
        for direction, (eta_step, column_step) in enumerate(steps):
            near_eta, near_column = eta + eta_step, column + column_step
            if (0 <= near_eta < model.ETA_RINGS and 0 <= near_column < model.WINDOW_COLUMNS
                    and not visited[near_eta][near_column] and level[near_eta][near_column] >= grow_class):
                grow |= 1 << direction
                visited[near_eta][near_column] = True

        # next pop, queue and head, as taken at the clock edge
        head_last = head_mask != 0 and head_mask == lowest(head_mask)
        front = queue[0] if queue else None
        if head_mask:
            next_current = neighbour(head, head_mask)
        elif grow:
            next_current = neighbour(current, grow)
        else:
            next_current = first_seed()
        if head_mask and grow and not (head_last and front is None):
            queue.append((current, grow))
        if head_mask and not head_last:
            head_mask &= ~lowest(head_mask)
        elif head_mask and front is not None:
            head, head_mask = queue.pop(0)
        elif head_mask:
            head, head_mask = current, grow
        else:
            head, head_mask = current, grow & ~lowest(grow)

        if pops == FILL_POPS:
            one_bit = head_mask != 0 and head_mask == lowest(head_mask)
            return dict(pops=pops, at_start=0 if one_bit else len(queue))
        current = next_current
    return dict(pops=pops, at_start=0)


def queue_left_bits(grid, settings, sectors, case_name, index):
    bits = 0
    for k in sectors:
        window = model.sector_window(grid, k, settings["noise_thresholds"])
        stop = fill_stop(window, settings["seed_class"], settings["grow_class"])
        if stop["pops"] != FILL_POPS or stop["at_start"] == 0:
            raise SystemExit(f"{case_name} event {index}: sector {k} must stop at {FILL_POPS} pops with its frontier "
                             f"queue holding entries, but pops {stop['pops']}, entries at the next start "
                             f"{stop['at_start']}")
        bits |= 1 << (QUEUE_LEFT_SHIFT + k)
    return bits


def write_case(folder, events, n_jets):
    folder.mkdir(parents=True, exist_ok=True)
    event_lines, config_lines, jet_lines = [], [], []
    summary = []
    for index, (grid, settings, *queue_left) in enumerate(events):
        result = model.event_jets(grid, settings, n_jets)
        long_fill = all(
            status["towers"] <= LONG_FILL_TOWERS and status["count"] <= LONG_FILL_RECORDS
            for status in result["sectors"]
        )
        expect = EXPECT_EXACT if result["exact"] or long_fill else EXPECT_FLAGGED
        if result["limit"]:
            expect |= EXPECT_LIMIT
        if all(status["count"] <= LONG_FILL_RECORDS for status in result["sectors"]):
            expect |= EXPECT_ON_TIME
        if queue_left:
            expect |= queue_left_bits(grid, settings, queue_left[0], folder.name, index)

        event_lines += [f"{grid[eta][phi] & 0x3FFF:04x}" for eta in range(64) for phi in range(64)]
        config_lines += [f"{word:08x}" for word in config_words(settings, expect, result["total_e"])]
        jet_lines += [f"{word:016x}" for word in result["jets"]]
        summary.append((result, expect))

    (folder / "count.hex").write_text(f"{len(events):x}\n")
    (folder / "events.hex").write_text("\n".join(event_lines) + "\n")
    (folder / "config.hex").write_text("\n".join(config_lines) + "\n")
    (folder / "jets.hex").write_text("\n".join(jet_lines) + "\n")
    return summary


def generate(target, n_jets, quiet=False):
    for name, (builder, seed) in CASES.items():
        events = builder(random.Random(seed))
        summary = write_case(target / name, events, n_jets)
        if quiet:
            continue
        print(f"{name}: {len(events)} events")
        for index, (result, expect) in enumerate(summary):
            counts = " ".join(f"{status['count']:2d}" for status in result["sectors"])
            towers = max(status["towers"] for status in result["sectors"])
            jets = sum(1 for word in result["jets"] if word >> 56 & 1)
            print(f"  event {index:2d}: records {counts}  most towers {towers:4d}  jets {jets}  "
                  f"unassociated {result['unassociated']:3d}  total_e {result['total_e']:7d}  expect {expect}")


def compare(committed, fresh):
    problems = []
    for name in CASES:
        for file_name in FILES:
            old, new = committed / name / file_name, fresh / name / file_name
            if not old.exists():
                problems.append(f"{name}/{file_name} is missing")
            elif not filecmp.cmp(old, new, shallow=False):
                problems.append(f"{name}/{file_name} differs")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--n-jets", type=int, default=6, help="jet records an event (default 6, the design's N_JETS)")
    parser.add_argument("--check", action="store_true", help="fail if the committed cases are stale")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="cases folder")
    args = parser.parse_args()
    if not 1 <= args.n_jets <= 12:
        parser.error("--n-jets must be 1 to 12")

    if not args.check:
        generate(args.out, args.n_jets)
        return 0

    # regenerate aside and compare file by file
    with tempfile.TemporaryDirectory() as scratch:
        print(f"regenerating into {scratch}")
        generate(Path(scratch), args.n_jets, quiet=True)
        problems = compare(args.out, Path(scratch))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"cases match: {len(CASES)} cases, {len(CASES) * len(FILES)} files")
    return 0


# Fill order and seed search inside the window

def case_clusters(rng):
    wide = make_config(jet_radius=4095)
    events = []

    # Single seeds two rings apart in column 7, each alone in its ring, and a grow-only pair in
    # columns 1 and 2 of every ring that a seed takes, so that a seed taken from the wrong column
    # adds a record
    grid = empty_grid()
    for k in range(8):
        first = (0, 16, 1, 17)[k % 4]
        for eta in range(first, first + 48, 2):
            put(grid, eta, 8 * k + 5, rng.randint(20, 120), rng.randint(0, 15))
            put(grid, eta, 8 * k - 1, 5)
            put(grid, eta, 8 * k, 5)
    events.append((grid, wide))

    # Blocks across the whole window, seeded from a corner or the middle, in every ring. The
    # halo columns carry more ET, so that a halo tower lost or taken twice moves the lead fraction.
    strong_seeds = make_config(jet_radius=4095, noise_thresholds=[[2, 100, 400] for _ in range(8)])
    for parity in range(2):
        grid = empty_grid()
        for k in range(parity, 8, 2):
            offset = 4 * (k // 2)
            for index in range(4):
                top = 16 * index + offset
                for eta in range(top, top + 4):
                    for column in range(12):
                        et = rng.randint(40, 90) if column in (0, 1, 10, 11) else rng.randint(2, 30)
                        put(grid, eta, 8 * k - 2 + column, et, rng.randint(0, 15))
                seed_eta, seed_column = ((top + 3, 11), (top + 3, 0), (top, 11), (top + 2, 6))[(index + k) % 4]
                put(grid, seed_eta, 8 * k - 2 + seed_column, rng.randint(100, 300), rng.randint(0, 15))
        events.append((grid, strong_seeds))

    # Two parts of a cluster joined only through a halo tower in column 10, after a cluster in
    # column 0 has been filled across the same three rings. Only the upper part holds a seed.
    strong_seeds = make_config(jet_radius=4095, noise_thresholds=[[2, 400, 800] for _ in range(8)])
    for sectors in ((0, 4), (2, 6)):
        grid = empty_grid()
        for k in sectors:
            for middle in range(1 + k // 2, 63, 4):
                origin = 8 * k - 2
                put(grid, middle - 1, origin, rng.randint(400, 600), rng.randint(0, 15))
                put(grid, middle, origin, rng.randint(2, 300))
                put(grid, middle + 1, origin, rng.randint(2, 300))
                put(grid, middle - 1, origin + 8, rng.randint(2, 300), rng.randint(0, 15))
                put(grid, middle - 1, origin + 9, rng.randint(400, 600), rng.randint(0, 15))
                put(grid, middle, origin + 10, rng.randint(2, 300), rng.randint(0, 15))
                put(grid, middle + 1, origin + 8, rng.randint(100, 300), rng.randint(0, 15))
                put(grid, middle + 1, origin + 9, rng.randint(100, 300), rng.randint(0, 15))
        events.append((grid, strong_seeds))
    return events


CASES["clusters"] = (case_clusters, 110)


if __name__ == "__main__":
    sys.exit(main())
