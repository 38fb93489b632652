#!/usr/bin/env python3
"""Clock arrival at the routed top's port registers, for the chip's tree"""

import argparse
import sys

CLOCKS = ("clk", "pclk")


def read_clocks(paths):
    """{(corner, clock, kind): (name or count, early, late, mean)} from the sessions' files."""
    found = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SystemExit(f"clocks: cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0] != "clock":
                    continue
                if len(words) != 8:
                    raise SystemExit(f"clocks: {path}:{number}: unparsed line: {line.rstrip()}")
                _, corner, clock, kind, what, early, late, mean = words
                found[(corner, clock, kind)] = (what, early, late, float(mean))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+")
    parser.add_argument("--corners", default="SS TT FF")
    args = parser.parse_args()

    found = read_clocks(args.results)
    print("clocks: arrival in ps from the clock's edge at the block's pin, midway between early and late")
    print(f"{'clock':6} {'corner':6} {'port registers':>14} {'early':>8} {'late':>8} {'all registers':>14} {'reference':>10}  reference register")
    for clock in CLOCKS:
        for corner in args.corners.split():
            keys = [(corner, clock, kind) for kind in ("port_registers", "all_registers", "reference")]
            missing = [key for key in keys if key not in found]
            if missing:
                raise SystemExit(f"clocks: no {missing[0][2]} arrival of {clock} at {corner}")
            ports, every, reference = (found[key] for key in keys)
            print(f"{clock:6} {corner:6} {ports[3]:14.1f} {float(ports[1]):8.1f} {float(ports[2]):8.1f} "
                  f"{every[3]:14.1f} {reference[3]:10.1f}  {reference[0]}")
            print(f"FIGURE insertion_{clock}_{corner}_ps {ports[3]:.1f}")
            print(f"clocks: {clock} at {corner}: {ports[0]} port registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
