#!/usr/bin/env python3
"""Observation read latency of each bank from the probe log."""

import argparse
import collections
import re
import sys

BANKS = 6
READ = re.compile(r"^R (\d+) (\d) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxz]{2}) ([0-9a-fxz]{2})$")
LANE = re.compile(r"^L (\d+) (\d) (\d) ([0-9a-fxz]{4}) ([0-9a-fxz]{4})$")


def read_log(path):
    """Return the read cycles and lane input values of the log, and the bench's verdict."""
    reads = []
    lanes = collections.defaultdict(list)
    done = False
    failures = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("R "):
                match = READ.match(line)
                if not match:
                    raise ValueError(f"unparsed read line: {line}")
                cycle, bank, read0, read1, odd, addr0, addr1 = match.groups()
                if read0 == "1" or read1 == "1":
                    if "x" in odd + addr0 + addr1 or "z" in odd + addr0 + addr1:
                        raise ValueError(f"unknown read address in bank {bank} at cycle {cycle}: {line}")
                    address = int(addr1 if odd == "1" else addr0, 16)
                    reads.append((int(bank), int(cycle), 2 * address + int(odd)))
                elif read0 != "0" or read1 != "0":
                    raise ValueError(f"unknown read flag in bank {bank} at cycle {cycle}: {line}")
            elif line.startswith("L "):
                match = LANE.match(line)
                if not match:
                    raise ValueError(f"unparsed lane line: {line}")
                cycle, bank, lane, value_i, value_q = match.groups()
                lanes[(int(bank), int(lane))].append((int(cycle), value_i, value_q))
            elif line.startswith("latency: FAIL"):
                failures.append(line)
            elif line == "latency: DONE":
                done = True
    return reads, lanes, done, failures


def decode(value_i, value_q):
    """Return the capture word and half that a lane input holds, or None.

    The bench sets Q bit 14 in every sample, so reset values decode to none.
    """
    if re.search(r"[xz]", value_i + value_q) or not int(value_q, 16) & 0x4000:
        return None
    return int(value_i, 16) >> 4, (int(value_q, 16) >> 4) & 1


def main():
    parser = argparse.ArgumentParser(description="Measure the read latency of every bank")
    parser.add_argument("--log", required=True)
    parser.add_argument("--bound", type=int, required=True, help="largest latency in cycles")
    args = parser.parse_args()

    try:
        reads, lanes, done, failures = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f"latency check: cannot read the log: {error}")
        return 1
    for failure in failures:
        print(failure)
    if failures or not done:
        print("latency check: FAIL, the simulation did not finish its run")
        return 1

    # Take the lane count from the log; a correlation reads 1,024 / LANES cycles
    lane_count = len({lane for _, lane in lanes})
    if lane_count not in (1, 2):
        print(f"latency check: FAIL, the log shows {lane_count} lanes a bank")
        return 1
    expected_reads = 1024 // lane_count

    # Find the cycles at which each lane input register takes a new word
    loads = collections.defaultdict(list)
    for (bank, lane), samples in lanes.items():
        last = None
        for cycle, value_i, value_q in samples:
            sample = decode(value_i, value_q)
            if sample is not None and sample != last:
                word, half = sample
                loads[(bank, lane, word)].append((cycle, half))
            last = sample

    # Pair each read of a word with the next load of it in every lane. With
    # two lanes a lane takes its own half of one read; with one lane the two
    # reads of a word bring its halves in order.
    failed = False
    latencies = collections.defaultdict(collections.Counter)
    reads_of = collections.defaultdict(list)
    for bank, cycle, address in reads:
        reads_of[(bank, address)].append(cycle)
    for (bank, address), cycles in sorted(reads_of.items()):
        for lane in range(lane_count):
            pending = list(loads[(bank, lane, 6 * address + bank)])
            for order, cycle in enumerate(cycles):
                while pending and pending[0][0] <= cycle:
                    pending.pop(0)
                if not pending:
                    print(f"latency check: bank {bank} lane {lane} never took bank word {address} read at cycle {cycle}")
                    failed = True
                    break
                load, half = pending.pop(0)
                expected_half = lane if lane_count == 2 else order
                if half != expected_half:
                    print(f"latency check: bank {bank} lane {lane} took half {half} of bank word {address} at cycle {load}, "
                          f"expected half {expected_half}")
                    failed = True
                latencies[bank][load - cycle] += 1

    # Give each bank's latency
    values = set()
    for bank in range(BANKS):
        count = sum(1 for b, _, _ in reads if b == bank)
        found = dict(sorted(latencies[bank].items()))
        print(f"latency check: bank {bank}: {count} read cycles, latency in cycles and count {found}")
        if count != expected_reads:
            print(f"latency check: bank {bank} shows {count} read cycles, expected {expected_reads}")
            failed = True
        if len(found) != 1:
            print(f"latency check: bank {bank} has no single latency")
            failed = True
            continue
        latency = next(iter(found))
        values.add(latency)
        print(f"FIGURE obs_read_latency_cycles_bank{bank} {latency}")
    if len(values) > 1:
        print(f"latency check: the banks differ, latencies {sorted(values)}")
        failed = True
    if values and max(values) > args.bound:
        print(f"latency check: latency {max(values)} is above the bound of {args.bound} cycles")
        failed = True
    if values:
        print(f"FIGURE obs_read_latency_cycles {max(values)}")
    if failed or not values:
        print("latency check: FAIL")
        return 1
    print(f"latency check: PASS, {values.pop()} cycles in every bank, bound {args.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
