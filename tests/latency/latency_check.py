#!/usr/bin/env python3
"""Observation read latency of each bank at every lag, from the probe log."""

import argparse
import bisect
import collections
import re
import sys

BANKS = 6
SLOTS = 12
SAMPLES = 6144
READ = re.compile(r"^R (\d+) (\d) ([01xz]) ([01xz]) ([01xz]) ([01xz]) ([01xz]) ([01xz]) "
                  r"([0-9a-fxz]{2}) ([0-9a-fxz]{2})$")
LANE = re.compile(r"^L (\d+) (\d) (\d) ([0-9a-fxz]{4}) ([0-9a-fxz]{4})$")
START = re.compile(r"^latency: capture (\d+) lag (\d+) starts at cycle (\d+)$")
USED = re.compile(r"^latency: correlation (\d+) lag (\d+) used (\d+) reads from cycle (\d+) to (\d+)$")


def read_halves(match):
    """Return the bank, cycle and (half, bank word) reads of one read line."""
    cycle, bank, low_ok, high_ok, low_odd, high_odd, read0, read1, addr0, addr1 = match.groups()
    where = f"bank {bank} at cycle {cycle}"
    if any(flag not in "01" for flag in (low_ok, high_ok, read0, read1)):
        raise ValueError(f"unknown read flag in {where}: {match.group(0)}")
    halves = []
    parities = set()
    for half, ok, odd in ((0, low_ok, low_odd), (1, high_ok, high_odd)):
        if ok != "1":
            continue
        address = addr1 if odd == "1" else addr0
        if odd not in "01" or re.search(r"[xz]", address):
            raise ValueError(f"unknown read address in {where}: {match.group(0)}")
        if (read1 if odd == "1" else read0) != "1":
            raise ValueError(f"half {half} in {where} reads obs{odd} without its read flag")
        parities.add(odd)
        halves.append((half, 2 * int(address, 16) + int(odd)))
    for parity, flag in (("0", read0), ("1", read1)):
        if flag == "1" and parity not in parities:
            raise ValueError(f"obs{parity} in {where} is read for no valid half")
    return int(bank), int(cycle), halves


def read_log(path):
    """Return the reads, lane input values, captures and lag read-backs of the log."""
    reads = []
    lanes = collections.defaultdict(list)
    captures = {}
    used = {}
    done = False
    failures = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("R "):
                match = READ.match(line)
                if not match:
                    raise ValueError(f"unparsed read line: {line}")
                bank, cycle, halves = read_halves(match)
                reads += [(bank, cycle, half, word) for half, word in halves]
            elif line.startswith("L "):
                match = LANE.match(line)
                if not match:
                    raise ValueError(f"unparsed lane line: {line}")
                cycle, bank, lane, value_i, value_q = match.groups()
                lanes[(int(bank), int(lane))].append((int(cycle), value_i, value_q))
            elif line.startswith("latency: capture") and "starts" in line:
                match = START.match(line)
                if not match:
                    raise ValueError(f"unparsed capture line: {line}")
                capture, lag, cycle = map(int, match.groups())
                captures[capture] = (lag, cycle)
            elif line.startswith("latency: correlation"):
                match = USED.match(line)
                if not match:
                    raise ValueError(f"unparsed correlation line: {line}")
                capture, lag, lag_used = map(int, match.groups()[:3])
                used[capture] = (lag, lag_used)
            elif line.startswith("latency: FAIL"):
                failures.append(line)
            elif line == "latency: DONE":
                done = True
    return reads, lanes, captures, used, done, failures


def decode(value_i, value_q):
    """Return the capture word, half and capture tag that a lane input holds, or None.

    The bench sets Q bit 14 in every sample, so reset values and halves
    without a partner decode to none.
    """
    if re.search(r"[xz]", value_i + value_q) or not int(value_q, 16) & 0x4000:
        return None
    return int(value_i, 16) >> 4, (int(value_q, 16) >> 4) & 1, (int(value_q, 16) >> 8) & 0x3F


def expected_reads(lag, bank):
    """Count the observation halves of a bank that some lane takes at a lag."""
    return sum(1 for sample in range(lag, SAMPLES) if (sample // 2) % BANKS == bank)


def destination(sample, lag, lane_count):
    """Return the read cycle, bank and lane that take an observation sample at a lag.

    With two lanes, lane h of bank b takes reference sample 12a + 2b + h in
    read cycle a. With one lane, bank b takes 12(a div 2) + 2b + (a mod 2).
    """
    partner = sample - lag
    slot = partner % SLOTS
    if lane_count == 2:
        return partner // SLOTS, slot // 2, slot % 2
    return 2 * (partner // SLOTS) + slot % 2, slot // 2, 0


def cell(counter):
    """Give a bank's latencies at one lag as one table entry."""
    if not counter:
        return "-"
    return "/".join(str(latency) for latency in sorted(counter))


def main():
    parser = argparse.ArgumentParser(description="Measure the read latency of every bank at every lag")
    parser.add_argument("--log", required=True)
    parser.add_argument("--bound", type=int, required=True, help="largest latency in cycles")
    parser.add_argument("--lags", type=int, required=True, help="the run must cover lags 0 to LAGS - 1")
    args = parser.parse_args()

    try:
        reads, lanes, captures, used, done, failures = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f"latency check: cannot read the log: {error}")
        return 1
    for failure in failures:
        print(failure)
    if failures or not done:
        print("latency check: FAIL, the simulation did not finish its run")
        return 1

    # Take the lane count from the log
    lane_count = len({lane for _, lane in lanes})
    if lane_count not in (1, 2):
        print(f"latency check: FAIL, the log shows {lane_count} lanes a bank")
        return 1

    # Check that every lag was run once and used as programmed
    failed = False
    lags_run = sorted(lag for lag, _ in captures.values())
    if lags_run != list(range(args.lags)):
        print(f"latency check: the run covers lags {lags_run}, expected 0 to {args.lags - 1} once each")
        failed = True
    for capture, (lag, _) in sorted(captures.items()):
        if used.get(capture) != (lag, lag):
            print(f"latency check: correlation {capture} at lag {lag} has read-back {used.get(capture)}")
            failed = True
        if capture >= 64:
            print(f"latency check: capture {capture} has no tag of its own")
            failed = True

    # Find the cycles at which each lane input register takes a new sample
    loads = collections.defaultdict(list)
    for (bank, lane), samples in lanes.items():
        last = None
        for cycle, value_i, value_q in samples:
            sample = decode(value_i, value_q)
            if sample is not None and sample != last:
                loads[(bank, lane) + sample].append(cycle)
            last = sample

    # Give each read to the capture whose window holds it
    order = sorted(captures.items(), key=lambda item: item[1][1])
    windows = [(capture, lag, start) for capture, (lag, start) in order]
    starts = [start for _, _, start in windows]
    reads_in = collections.defaultdict(list)
    for bank, cycle, half, word in reads:
        position = bisect.bisect_right(starts, cycle) - 1
        if position < 0:
            print(f"latency check: bank {bank} read bank word {word} at cycle {cycle}, before the first capture")
            failed = True
            continue
        reads_in[windows[position][0]].append((bank, cycle, half, word))

    # Pair each read with the lane that takes its sample, and count the
    # cycles from the address register to that lane's input register
    latencies = collections.defaultdict(collections.Counter)
    routes = set()
    taken = collections.Counter()
    faults = []
    for capture, lag, _ in windows:
        window = sorted(reads_in[capture], key=lambda read: read[1])
        first = {}
        for bank, cycle, _, _ in window:
            first.setdefault(bank, cycle)
        for bank in range(BANKS):
            if bank not in first:
                print(f"latency check: lag {lag}: bank {bank} shows no read")
                failed = True
        for bank, cycle, half, word in window:
            index = cycle - first[bank]
            sample = 2 * (BANKS * word + bank) + half
            if sample < lag:
                faults.append(f"lag {lag}: bank {bank} read sample {sample}, which no lane pairs")
                continue
            expected_index, target, lane = destination(sample, lag, lane_count)
            if index != expected_index:
                # With one lane both reads of a word send the sample, and the
                # lane takes it from the read of its own half
                if lane_count == 1 and index // 2 == expected_index // 2:
                    continue
                faults.append(f"lag {lag}: bank {bank} read bank word {word} half {half} in read cycle {index}, "
                              f"but bank {target} lane {lane} takes it in read cycle {expected_index}")
                continue
            key = (target, lane, sample // 2, half, capture % 64)
            pending = loads[key]
            while pending and pending[0] <= cycle:
                pending.pop(0)
            if not pending:
                faults.append(f"lag {lag}: bank {target} lane {lane} never took word {sample // 2} half {half}, "
                              f"read by bank {bank} at cycle {cycle}")
                continue
            latency = pending.pop(0) - cycle
            latencies[(lag, bank)][latency] += 1
            routes.add((bank, target))
            taken[(lag, bank)] += 1
    for fault in faults[:20]:
        print(f"latency check: {fault}")
    if len(faults) > 20:
        print(f"latency check: {len(faults) - 20} more reads were not taken as expected")
    if faults:
        failed = True

    # Check that each bank sent every sample that has a partner, and that no
    # lane took a sample that no read sent it
    for _, lag, _ in windows:
        for bank in range(BANKS):
            if taken[(lag, bank)] != expected_reads(lag, bank):
                print(f"latency check: lag {lag}: bank {bank} sent {taken[(lag, bank)]} samples to the lanes, "
                      f"expected {expected_reads(lag, bank)}")
                failed = True
    stray = sum(len(cycles) for cycles in loads.values())
    if stray:
        example = next((key, cycles) for key, cycles in loads.items() if cycles)
        print(f"latency check: the lanes took {stray} samples that no read sent them, "
              f"first bank {example[0][0]} lane {example[0][1]} word {example[0][2]} half {example[0][3]} "
              f"capture {example[0][4]} at cycle {example[1][0]}")
        failed = True

    # Print the table of lags and sending banks
    lags = sorted(lag for _, lag, _ in windows)
    print("latency check: cycles from each bank's address register to the lane that takes the sample")
    print("latency check:  lag   r  k   " + "".join(f"bank {bank}  " for bank in range(BANKS)).rstrip())
    for lag in lags:
        entries = "".join(f"{cell(latencies[(lag, bank)]):<8}" for bank in range(BANKS))
        print(f"latency check: {lag:>4} {lag % SLOTS:>3} {lag // SLOTS:>2}   {entries}".rstrip())

    # Give each bank's latency over all lags
    values = set()
    for bank in range(BANKS):
        found = collections.Counter()
        for lag in lags:
            found.update(latencies[(lag, bank)])
        count = sum(found.values())
        destinations = sorted(target for sender, target in routes if sender == bank)
        print(f"latency check: bank {bank}: {count} samples at {len(lags)} lags to the lanes of banks "
              f"{destinations}, latency in cycles and count {dict(sorted(found.items()))}")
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
    print(f"FIGURE obs_read_latency_lags {len(lags)}")
    if values:
        print(f"FIGURE obs_read_latency_cycles {max(values)}")
    if failed or not values:
        print("latency check: FAIL")
        return 1
    print(f"latency check: PASS, {values.pop()} cycles from every bank at {len(lags)} lags, bound {args.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
