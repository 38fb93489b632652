#!/usr/bin/env python3
"""Hand-off views of both levels: each file, its make target and a name check"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def views(level, prefix):
    """(make target, path under the level's build folder, pattern that its head must hold)."""
    rows = [(f"{prefix}-gds", "final.gds", None),
            (f"{prefix}-views", f"views/{level}.lef", rf"^MACRO {level}\s*$"),
            (f"{prefix}-final", "final.v", rf"^module {level}\s*\(")]
    rows += [(f"{prefix}-views", f"views/{level}_{corner}.lib", rf"^library \({level}_{corner}\)") for corner in CORNERS]
    rows += [(f"{prefix}-corner-views", f"views/{level}_{corner}.spef", rf'^\*DESIGN "{level}"') for corner in CORNERS]
    mode_target = f"{prefix}-corner-views" if prefix == "top" else f"{prefix}-handoff"
    rows += [(mode_target, f"views/{level}_{mode}.sdc", r"^create_clock ") for mode in MODES]
    return rows


def head_matches(path, pattern):
    """Whether the pattern is found in the first 2 MB of the file."""
    with open(path, "rb") as handle:
        text = handle.read(2 << 20).decode("latin-1")
    return re.search(pattern, text, re.M) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    args = parser.parse_args()

    passed = failed = 0
    for level, prefix, folder in (("imd3cal", "top", args.top), ("cal_bank", "bank", args.bank)):
        for target, name, pattern in views(level, prefix):
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                verdict = "FAIL missing"
            elif pattern and not head_matches(path, pattern):
                verdict = f"FAIL no match for {pattern}"
            else:
                verdict = f"{os.path.getsize(path) / 1e6:.2f} MB"
            if verdict.startswith("FAIL"):
                failed += 1
            else:
                passed += 1
            print(f"views: {level:9} {target:18} {path}  {verdict}")
    print(f"views: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
