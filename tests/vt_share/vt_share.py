#!/usr/bin/env python3
"""Threshold flavour shares of a netlist."""

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+([A-Za-z_][A-Za-z0-9_$]*|ESCAPED)\s*\(.*\)$", re.S)


def count_cells(path, top, blocks):
    """Count the instances of each flavour in one module of a netlist."""
    with open(path, encoding="utf-8") as netlist:
        text = netlist.read()

    # Strip comments and escaped names, which may hold any character
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\\\S+", "ESCAPED", text)

    counts = {"RVT": 0, "LVT": 0, "SLVT": 0, "physical": 0, "blocks": 0}
    module = None
    found = False
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            module = statement.split()[1].split("(")[0]
            found = found or module == top
            continue
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
        if module != top:
            continue
        master = match.group(1)
        cell = CELL.match(master)
        if cell:
            if PHYSICAL.match(master):
                counts["physical"] += 1
            else:
                counts[FLAVOURS[cell.group(1)]] += 1
        elif master in blocks:
            counts["blocks"] += 1
        else:
            raise ValueError(f"{path}: instance of unknown cell {master}")
    if not found:
        raise ValueError(f"{path}: no module {top}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Report the SLVT and LVT shares of each netlist")
    parser.add_argument("--netlist", action="append", required=True, metavar="NAME:TOP:FILE",
                        help="a netlist, its figure name and its module")
    parser.add_argument("--block", action="append", default=[], help="a macro or hardened block, not counted")
    parser.add_argument("--cap", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    print(f"{'netlist':24} {'cells':>8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'LVT %':>7} {'SLVT %':>7}")
    for entry in args.netlist:
        name, top, path = entry.split(":", 2)
        try:
            counts = count_cells(path, top, set(args.block))
        except (OSError, ValueError) as error:
            print(f"vt share: {name}: {error}")
            failed = True
            continue
        cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        if cells == 0:
            print(f"vt share: {name}: no standard cells in {path}")
            failed = True
            continue
        lvt = 100.0 * counts["LVT"] / cells
        slvt = 100.0 * counts["SLVT"] / cells
        print(f"{name:24} {cells:8d} {counts['RVT']:7d} {counts['LVT']:7d} {counts['SLVT']:7d} {lvt:7.1f} {slvt:7.1f}")
        print(f"vt share: {name}: {path}, {counts['physical']} physical cells and {counts['blocks']} blocks left out")
        print(f"FIGURE vt_cells_{name} {cells}")
        print(f"FIGURE vt_lvt_pct_{name} {lvt:.2f}")
        print(f"FIGURE vt_slvt_pct_{name} {slvt:.2f}")
        if slvt > args.cap:
            print(f"vt share: {name}: FAIL, SLVT share {slvt:.2f}% is above {args.cap:g}%")
            failed = True
    if failed:
        print("vt share: FAIL")
        return 1
    print(f"vt share: PASS, every SLVT share at most {args.cap:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
