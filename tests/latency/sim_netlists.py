#!/usr/bin/env python3
"""Simulation copies of the top and bank netlists."""

import argparse
import os
import re
import sys

BANKS = 6
PHYSICAL = re.compile(r"^[ \t]*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);[ \t]*\n", re.M)
NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
FLOP = re.compile(r"^([ \t]*)((?:DFF|SDF)\w+)\s+(" + NAME + r")\s*\(([^;]*)\);", re.M)


def module_text(text, name):
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {name}")
    return match


def strip_physical(text):
    """Drop taps, fillers and decaps, which have no function."""
    text, count = PHYSICAL.subn("", text)
    return text, count


def splice_stage(text, register, count_needed):
    """Delay every bit of a register by one more flop of the same clock."""
    added = []
    spliced = 0

    def rewrite(match):
        nonlocal spliced
        indent, master, name, pins = match.groups()
        plain = name.strip().lstrip("\\")
        if not re.match(re.escape(register) + r"\[\d+\]\$", plain):
            return match.group(0)
        clock = re.search(r"\.CLK\(([^()]+)\)", pins)
        output = re.search(r"\.QN\(([^()]+)\)", pins)
        if not clock or not output:
            raise ValueError(f"{plain}: no CLK or QN connection")
        net = output.group(1).strip()
        early = f"splice_early_{spliced}"
        inverted = f"splice_inverted_{spliced}"

        # The new flop takes the old one's output through an inverter, since
        # both give their value inverted on QN
        added.append(f" wire {early};\n wire {inverted};\n"
                     f" INVx1_ASAP7_75t_R splice_inverter_{spliced} (.A({early}), .Y({inverted}));\n"
                     f" DFFHQNx1_ASAP7_75t_R splice_flop_{spliced} (.CLK({clock.group(1).strip()}), "
                     f".D({inverted}), .QN({net}));\n")
        spliced += 1
        return indent + master + " " + name + "(" + pins.replace(output.group(0), f".QN({early})") + ");"

    text = FLOP.sub(rewrite, text)
    if spliced != count_needed:
        raise ValueError(f"spliced {spliced} bits of {register}, expected {count_needed}")
    end = text.rindex("endmodule")
    return text[:end] + "".join(added) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write the top and one netlist copy for each bank")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--bank", required=True, help="bank netlist")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--splice-bank", type=int, help="bank whose copy gets one more obs_data stage")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.top, encoding="utf-8") as source:
        top = source.read()
    with open(args.bank, encoding="utf-8") as source:
        bank = source.read()
    try:
        module_text(top, "imd3cal")
        bank_module = module_text(bank, "cal_bank").group(0)
    except ValueError as error:
        sys.exit(f"sim_netlists: {error}")
    top, top_physical = strip_physical(top)
    bank_module, bank_physical = strip_physical(bank_module)

    # Point each bank instance of the top at its own copy
    for index in range(BANKS):
        top, found = re.subn(r"^([ \t]*)cal_bank(\s+u_bank" + str(index) + r"\s*\()",
                             r"\1cal_bank_copy" + str(index) + r"\2", top, flags=re.M)
        if found != 1:
            sys.exit(f"sim_netlists: {found} instances u_bank{index} of cal_bank in {args.top}")
    with open(os.path.join(args.out, "imd3cal.v"), "w", encoding="utf-8") as target:
        target.write(top)

    # Write the copies, one of them with the extra stage if asked
    for index in range(BANKS):
        copy = re.sub(r"^module\s+cal_bank\b", f"module cal_bank_copy{index}", bank_module, count=1, flags=re.M)
        if index == args.splice_bank:
            try:
                copy = splice_stage(copy, "u_read.obs_data", 64)
            except ValueError as error:
                sys.exit(f"sim_netlists: {error}")
            print(f"sim_netlists: bank {index} has one more register stage on all 64 bits of obs_data")
        with open(os.path.join(args.out, f"cal_bank_copy{index}.v"), "w", encoding="utf-8") as target:
            target.write(copy + "\n")
    print(f"sim_netlists: top and {BANKS} bank copies in {args.out}, "
          f"{top_physical} and {bank_physical} physical cells left out")


if __name__ == "__main__":
    main()
