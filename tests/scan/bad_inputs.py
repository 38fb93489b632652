#!/usr/bin/env python3
"""Damaged chain list and netlist for the scan self test"""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def statement(text, name):
    pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(.*?\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"bad_inputs: no scan flop {name} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list-chain", type=int, default=2, help="chain that loses a flop from the list")
    parser.add_argument("--netlist-chain", type=int, default=5, help="chain whose netlist skips a flop")
    parser.add_argument("--barred-chain", type=int, default=7, help="chain that ends on a barred flop")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = Path(args.chains).read_text().splitlines()
    flops = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0].isdigit():
            flops.setdefault(int(words[0]), []).append(words[2])
    for chain in (args.list_chain, args.netlist_chain, args.barred_chain):
        if len(flops.get(chain, [])) < 4:
            sys.exit(f"bad_inputs: chain {chain} is too short to damage")

    # Drop the middle flop of one chain from the list, and renumber it
    chain = args.list_chain
    dropped = flops[chain][len(flops[chain]) // 2]
    kept = [name for name in flops[chain] if name != dropped]
    damaged = []
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == str(chain):
            continue
        if words[:3] == ["#", "chain", str(chain)]:
            words[6] = str(len(kept))
            line = " ".join(words)
        damaged.append(line)
    damaged.extend(f"{chain} {order} {name}" for order, name in enumerate(kept))
    (out / "skipped_chains.txt").write_text("\n".join(damaged) + "\n")
    print(f"bad_inputs: chain {chain} list leaves out {dropped}")

    # Feed one flop's SI from the flop two places ahead, so the netlist skips one
    chain = args.netlist_chain
    middle = len(flops[chain]) // 2
    skipped, target = flops[chain][middle - 1], flops[chain][middle]
    text = Path(args.netlist).read_text()
    source = re.search(r"\.SI\(([^()]*)\)", statement(text, skipped).group(0))
    match = statement(text, target)
    body, count = re.subn(r"\.SI\([^()]*\)", f".SI({source.group(1)})", match.group(0))
    if count != 1 or body == match.group(0):
        sys.exit(f"bad_inputs: could not rewire SI of {target}")
    (out / "rewired.v").write_text(text[:match.start()] + body + text[match.end():])
    print(f"bad_inputs: chain {chain} netlist feeds {target} from ahead of {skipped}")

    # Bar the last flop of one chain from ending it
    chain = args.barred_chain
    last = flops[chain][-1]
    (out / "barred_chains.txt").write_text("\n".join(lines + [f"# no chain ends on {last} (self test)"]) + "\n")
    print(f"bad_inputs: chain {chain} ends on {last}, now barred")

    # Case, damaged chain and the trace's fault count. The rewired netlist
    # also leaves the skipped flop, which still drives its logic, off every chain.
    (out / "damaged.txt").write_text(f"skipped-list {args.list_chain} 1\nrewired-netlist {args.netlist_chain} 2\n"
                                     f"barred-end {args.barred_chain} 1\n")


if __name__ == "__main__":
    main()
