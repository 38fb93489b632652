#!/usr/bin/env python3
"""Port slack of the top from its hand-off views against the routed top"""

import argparse
import sys

# The views and the routed top agree to this, in ps. The wrapper's clock
# driver loads only the view's clk pin, where the routed top's driver loads
# the routed clk net and the first trunk buffer, which moves the block's
# clock by up to 2 ps at SS. The view's tables add up to 1 ps of
# interpolation.
THRESHOLD_PS = 3.0

# Groups bounded by set_max_delay -ignore_clock_latency. A timing view folds
# the block's own clock insertion into each arc, so the chip cannot time
# these bounds from the views, and they are listed but not compared.
NOT_COMPARED = {
    "scan_in": "set_max_delay -ignore_clock_latency; the view's arc holds the clock insertion",
    "scan_out": "set_max_delay -ignore_clock_latency; the view's arc holds the clock insertion",
    "rst_n": "set_max_delay -ignore_clock_latency into the synchronizer; the view's arc holds the clock insertion",
    "presetn": "set_max_delay -ignore_clock_latency into the synchronizer; the view's arc holds the clock insertion",
}

ORDER = ["tx", "obs", "coef", "apb_in", "apb_out", "rst_n", "presetn", "scan_in", "scan_out"]


def read_results(paths):
    """{(label, corner, group, check): slack or None} from the sessions' files."""
    found = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SystemExit(f"readback: cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0] == "clock":
                    continue
                if len(words) != 7 or words[3] not in ("setup", "hold"):
                    raise SystemExit(f"readback: {path}:{number}: unparsed line: {line.rstrip()}")
                label, corner, group, check, slack = words[:5]
                found[(label, corner, group, check)] = None if slack == "none" else float(slack)
    return found


def fmt(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="result files of the routed and the views sessions")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--threshold", type=float, default=THRESHOLD_PS)
    parser.add_argument("--rst", help="write the comparison as a reStructuredText table")
    args = parser.parse_args()

    found = read_results(args.results)
    corners = args.corners.split()
    rows = []
    passed = failed = 0
    causes = []
    for group in ORDER:
        for corner in corners:
            for check in ("setup", "hold"):
                keys = [(label, corner, group, check) for label in ("views", "routed", "routed_no_credit")]
                missing = [key for key in keys if key not in found]
                if missing:
                    raise SystemExit(f"readback: no result for {' '.join(missing[0])}")
                views, routed, bare = (found[key] for key in keys)
                credit = None if routed is None or bare is None else routed - bare
                difference = None if views is None or bare is None else views - bare
                if group in NOT_COMPARED:
                    verdict = "not compared"
                elif difference is None:
                    verdict = "FAIL"
                    failed += 1
                    causes.append(f"{group} {check} at {corner}: no constrained path on one side or both (views {fmt(views)}, routed {fmt(bare)})")
                elif abs(difference) > args.threshold:
                    verdict = "FAIL"
                    failed += 1
                    side = "optimistic" if difference > 0 else "pessimistic"
                    causes.append(f"{group} {check} at {corner}: the views are {abs(difference):.2f} ps {side}, "
                                  f"beyond {args.threshold:g} ps")
                else:
                    verdict = "pass"
                    passed += 1
                rows.append((group, corner, check, fmt(views), fmt(routed), fmt(credit), fmt(difference), verdict))

    # Print one table, a block of rows a port group
    header = ("group", "corner", "check", "views", "routed", "credit", "difference", "verdict")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    print("readback: slack in ps; credit is the routed top's common clock path credit, which a chip does not get;")
    print("readback: difference is views minus routed without that credit")
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    last = None
    for row in rows:
        if last is not None and row[0] != last:
            print()
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))))
        last = row[0]
    for group, reason in NOT_COMPARED.items():
        print(f"readback: {group} not compared: {reason}")
    for cause in causes:
        print(f"readback: FAIL {cause}")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. Generated by tests/handoff/compare_ports.py from the read-back sessions.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            titles = ("Group", "Corner", "Check", "Views (ps)", "Routed (ps)", "Credit (ps)", "Difference (ps)", "Verdict")
            for row in [titles] + rows:
                out.write(f"   * - {row[0]}\n")
                for cell in row[1:]:
                    out.write(f"     - {cell}\n")
        print(f"readback: table written to {args.rst}")

    print(f"readback: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
