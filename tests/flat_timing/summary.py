#!/usr/bin/env python3
"""Flat timing summary over the mode and corner sessions."""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (-?[0-9.]+)$")
VERDICT = re.compile(r"^flat: (PASS|FAIL)\b")


def read_session(path):
    """Return the figures and verdicts of one session log."""
    figures = {}
    verdicts = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("FIGURE "):
                match = FIGURE.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed figure line: {line}")
                figures[match.group(1)] = float(match.group(2))
            match = VERDICT.match(line)
            if match:
                verdicts.append(line)
    return figures, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", required=True, metavar="MODE:CORNER:LOG",
                        help="one session and its log")
    args = parser.parse_args()

    failed = False
    rows = []
    for session in args.session:
        mode, corner, path = session.split(":", 2)
        tag = f"{mode}_{corner}"
        try:
            figures, verdicts = read_session(path)
        except (OSError, ValueError) as error:
            print(f"flat summary: {tag} cannot be read: {error}")
            failed = True
            continue
        names = [f"flat_setup_slack_ps_{tag}", f"flat_hold_slack_ps_{tag}",
                 f"flat_crossing_setup_slack_ps_{tag}", f"flat_crossing_hold_slack_ps_{tag}",
                 f"flat_bank_setup_slack_ps_{tag}", f"flat_bank_hold_slack_ps_{tag}",
                 f"flat_top_sdc_setup_slack_ps_{tag}", f"flat_top_sdc_hold_slack_ps_{tag}",
                 f"flat_top_sdc_sram_setup_slack_ps_{tag}", f"flat_sram_setup_slack_ps_{tag}",
                 f"flat_top_sdc_sram_hold_slack_ps_{tag}", f"flat_sram_hold_slack_ps_{tag}",
                 f"flat_unannotated_loaded_drivers_{tag}", f"flat_derate_probe_misses_{tag}"]
        missing = [name for name in names if name not in figures]
        if missing or not verdicts:
            print(f"flat summary: {tag} has no verdict or lacks {' '.join(missing)}")
            failed = True
            continue
        for name in names:
            print(f"FIGURE {name} {figures[name]:g}")
        for verdict in verdicts:
            print(f"flat summary: {tag}: {verdict[len('flat: '):]}")
        if any(v.startswith("flat: FAIL") for v in verdicts):
            failed = True
        rows.append((mode, corner) + tuple(figures[name] for name in names[:12]))

    # Print the table of the sessions
    print()
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>9} {'cross setup':>12} {'cross hold':>11}"
          f" {'bank setup':>11} {'bank hold':>10}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[2]:9.1f} {row[3]:9.1f} {row[4]:12.1f} {row[5]:11.1f} {row[6]:11.1f} {row[7]:10.1f}")

    # Print the same sessions with the top's constraints alone
    print()
    print(f"{'mode':6} {'corner':6} {'top SDC setup':>14} {'top SDC hold':>13} {'SRAM setup':>21} {'SRAM hold':>21}")
    for row in rows:
        print(f"{row[0]:6} {row[1]:6} {row[8]:14.1f} {row[9]:13.1f} {row[10]:9.1f} -> {row[11]:8.1f}"
              f" {row[12]:9.1f} -> {row[13]:8.1f}")
    if rows:
        print(f"FIGURE flat_setup_slack_ps {min(row[2] for row in rows):g}")
        print(f"FIGURE flat_hold_slack_ps {min(row[3] for row in rows):g}")
    if failed or len(rows) != len(args.session):
        print("flat timing: FAIL")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
