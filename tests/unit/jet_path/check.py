#!/usr/bin/env python3
# Jet path results against the model

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import jsu_model as model  # noqa: E402

ADMIT_DELAY = 7
LATENCY_LIMIT = 44
LOST_BIT = 59


def read_expected(path):
    events = []
    with open(path) as text:
        n_jets = int(text.readline().split()[1])
        for line in text:
            words = line.split()
            if words[0] == "event":
                events.append(dict(index=int(words[1]), close=int(words[2]), records=int(words[3]),
                                   unassociated=int(words[4]), latency=words[5] == "1",
                                   name=words[6], checks=[], jets=[]))
            elif words[0] == "check":
                events[-1]["checks"].append((int(words[1]), words[2], int(words[3])))
            else:
                events[-1]["jets"].append(int(words[0], 16))
    return n_jets, events


def read_log(path):
    takes, lost, unassociated = [], [], 0
    end = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "take":
                takes.append((int(words[1]), int(words[2], 16), words[3] == "1"))
            elif words[0] == "lost":
                lost.append(int(words[1]))
            elif words[0] == "unassociated":
                unassociated += 1
            elif words[0] == "end":
                end = int(words[1])
    return takes, lost, unassociated, end


def group_events(takes):
    groups, current = [], []
    for take in takes:
        current.append(take)
        if take[2]:
            groups.append(current)
            current = []
    return groups, current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="folder with expected.txt")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    n_jets, events = read_expected(Path(args.case) / "expected.txt")
    takes, lost_cycles, unassociated, end = read_log(args.log)
    failures = []
    passed = 0

    def fail(message):
        failures.append(message)
        if len(failures) <= 20:
            print(f"check: FAIL {message}")

    if end is None:
        fail("the bench log has no end")
    groups, partial = group_events(takes)
    if partial:
        fail(f"{len(partial)} records after the last jet_last")

    # replay the output rule: an event is kept if the previous kept one has left by its admission edge
    previous_done = None
    pending_lost = False
    expected_lost = []
    sent = iter(groups)
    worst_latency = 0
    dropped = 0
    for event in events:
        admit_edge = event["close"] + ADMIT_DELAY
        event_failures = len(failures)
        if previous_done is not None and (previous_done is False or previous_done > admit_edge):
            expected_lost.append(admit_edge + 1)
            pending_lost = True
            dropped += 1
            passed += 1
            continue
        group = next(sent, None)
        if group is None:
            fail(f"event {event['index']} ({event['name']}) was never sent")
            previous_done = False
            continue
        previous_done = group[-1][0]
        if len(group) != n_jets:
            fail(f"event {event['index']}: {len(group)} records, not {n_jets}")
        for index, (cycle, word, _) in enumerate(group):
            if index >= n_jets:
                break
            expected = event["jets"][index] | (int(pending_lost) << LOST_BIT)
            if word != expected:
                got, want = model.unpack_jet(word), model.unpack_jet(expected)
                diff = {name: (got[name], want[name]) for name in got if got[name] != want[name]}
                fail(f"event {event['index']} ({event['name']}) jet {index} at cycle {cycle}: "
                     f"{word:016x}, expected {expected:016x}, (got, expected) {diff}")
        for jet, field, value in event["checks"]:
            got = model.unpack_jet(group[jet][1])[field]
            if got != value:
                fail(f"event {event['index']} ({event['name']}) jet {jet} {field} = {got}, not {value}")
        latency = group[-1][0] - event["close"]
        if event["latency"]:
            worst_latency = max(worst_latency, latency)
            if latency > LATENCY_LIMIT:
                fail(f"event {event['index']}: last record {latency} cycles after the close")
        pending_lost = False
        if len(failures) == event_failures:
            passed += 1

    extra = sum(1 for _ in sent)
    if extra:
        fail(f"{extra} events sent beyond those expected")
    if sorted(lost_cycles) != expected_lost:
        fail(f"events_lost_pulse at {sorted(lost_cycles)[:10]}, expected {expected_lost[:10]}")
    want_unassociated = sum(event["unassociated"] for event in events)
    if unassociated != want_unassociated:
        fail(f"{unassociated} unassociated pulses, expected {want_unassociated}")

    latency_text = f"{worst_latency} cycles" if any(e["latency"] for e in events) else "not measured"
    print(f"check: {len(events)} events, {dropped} dropped, {len(groups)} sent, "
          f"worst latency with ready high {latency_text}")
    print(f"check: {len(failures)} findings")
    print(f"check: {passed} passed, {len(events) - passed} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
