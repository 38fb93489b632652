#!/usr/bin/env python3
"""Patched reference synthesis against the released one"""

import argparse
import collections
import hashlib
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DECLARATION = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
REGISTER = re.compile(r"^(DFF|SDF)")
REGISTER_KIND = re.compile(r"\$_[A-Z0-9_]*_$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BOXES = ("cal_bank", "fakeram_256x64")

# The patch changes one enable and one constant, so the reference may move
# from the released synthesis by at most this share of its standard cells.
CELL_SHARE = 0.01

NOT_READ = 2


class NetlistError(Exception):
    pass


def progress(text):
    print(f"ref_difference: {text}", flush=True)


def read_netlist(path):
    """Instances by master of the netlist's one module, registers by base name."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"{path}: unreadable ({error})") from None
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != ["imd3cal"]:
        raise NetlistError(f"{path}: holds module {' '.join(modules) or 'none'}, where imd3cal alone was expected")
    masters = collections.Counter()
    registers = {}
    for master, name in INSTANCE.findall(text):
        if master in DECLARATION:
            continue
        if master not in BOXES and not CELL.match(master):
            raise NetlistError(f"{path}: instance {name} of unknown master {master}")
        masters[master] += 1
        if REGISTER.match(master):
            base = REGISTER_KIND.sub("", name.lstrip("\\"))
            if base in registers:
                raise NetlistError(f"{path}: register {base} given twice")
            registers[base] = master
    if not registers:
        raise NetlistError(f"{path}: no register")
    digest = hashlib.sha256(text.encode()).hexdigest()[:12]
    return {"masters": masters, "registers": registers, "sha256": digest}


def standard_cells(netlist):
    return sum(count for master, count in netlist["masters"].items() if master not in BOXES)


def flavour_counts(netlist):
    counts = collections.Counter()
    for master, count in netlist["masters"].items():
        match = CELL.match(master)
        if match:
            counts[match.group(2)] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released synthesis of the top")
    parser.add_argument("--patched", required=True, help="synthesis of the patched top")
    parser.add_argument("--control", required=True, help="released RTL synthesized by the patched top's rule")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Leave no earlier report behind a failed read
    if os.path.exists(args.report):
        os.remove(args.report)

    try:
        progress(f"reading {args.released}")
        released = read_netlist(args.released)
        progress(f"reading {args.patched}")
        patched = read_netlist(args.patched)
        progress(f"reading {args.control}")
        control = read_netlist(args.control)
    except NetlistError as error:
        print(f"ref_difference: FAIL {error}", flush=True)
        return NOT_READ

    failures = []
    out = ["Reference synthesis of the patched top", "",
           f"released  {args.released} (sha256 {released['sha256']})",
           f"patched   {args.patched} (sha256 {patched['sha256']})",
           f"control   {args.control} (sha256 {control['sha256']})", ""]

    # Same rule on the released RTL
    if control["sha256"] == released["sha256"]:
        out.append("control     the released RTL by the same rule gives the released netlist exactly")
    else:
        out.append("control     the released RTL by the same rule gives another netlist, DIFFERS")
        failures.append("the rule does not reproduce the released synthesis")

    # Cell counts
    old_cells, new_cells = standard_cells(released), standard_cells(patched)
    change = new_cells - old_cells
    limit = round(CELL_SHARE * old_cells)
    out.append(f"cells       {old_cells} released, {new_cells} patched, {change:+d} (limit ±{limit})")
    if abs(change) > limit:
        failures.append(f"standard cells moved by {change:+d}, more than {limit}")
    old_flavours, new_flavours = flavour_counts(released), flavour_counts(patched)
    out.append("flavours    " + ", ".join(f"{tag}VT {old_flavours[tag]} now {new_flavours[tag]}"
                                         for tag in ("R", "L", "SL")))
    for box in BOXES:
        old, new = released["masters"][box], patched["masters"][box]
        if not old and not new:
            continue
        out.append(f"{box:11s} {old} released, {new} patched")
        if old != new:
            failures.append(f"{box} count {old} now {new}")

    # Registers by name
    old_names, new_names = set(released["registers"]), set(patched["registers"])
    kinds = sum(1 for name in old_names & new_names if released["registers"][name] != patched["registers"][name])
    out.append(f"registers   {len(old_names)} released, {len(new_names)} patched, "
               f"{len(old_names - new_names)} only released, {len(new_names - old_names)} only patched, "
               f"{kinds} with another master")
    out.extend(f"  only released: {name}" for name in sorted(old_names - new_names)[:20])
    out.extend(f"  only patched:  {name}" for name in sorted(new_names - old_names)[:20])
    if old_names != new_names:
        failures.append("the register names differ")

    # Masters whose count changed
    masters = sorted(set(released["masters"]) | set(patched["masters"]))
    changes = [(patched["masters"][m] - released["masters"][m], m) for m in masters
               if patched["masters"][m] != released["masters"][m]]
    added = sum(count for count, _ in changes if count > 0)
    removed = -sum(count for count, _ in changes if count < 0)
    out.append(f"masters     {len(changes)} of {len(masters)} changed count, {added} instances more and "
               f"{removed} fewer")
    for count, master in sorted(changes, key=lambda item: (-abs(item[0]), item[1]))[:12]:
        out.append(f"  {master:28s} {released['masters'][master]:6d} now {patched['masters'][master]:6d} {count:+6d}")

    out.append("")
    out.extend(f"FAIL {failure}" for failure in failures)
    out.append("PASS" if not failures else f"{len(failures)} failures")
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")
    for line in out[6:]:
        if line:
            print(f"ref_difference: {line}", flush=True)
    progress(f"report in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
