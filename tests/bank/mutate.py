#!/usr/bin/env python3
"""Bank unit test self test: changed copies of the bank and the check that must catch each."""

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
RTL = HERE.parents[1] / "rtl"

READ_GATE = "    read_gate_en <= ~rst_q | rd_valid | rd_valid_q | (|read_pipe);"
READOUT_GATE = "    readout_gate_en <= ~rst_q | lanes_ending | lanes_ending_q | (|acc_sel) | (|acc_sel_q);"

# Each mutant is the check that must fail and a list of edits (file in rtl/,
# text that must occur exactly once, replacement). The unchanged copy must pass.
MUTANTS = {
    "unchanged": (None, []),
    "ref1_ce_high": ("sram", [
        ("cal_bank.sv", "    .ce    (write1 | ref_read1),", "    .ce    (1'b1),"),
    ]),
    "obs0_read_late": ("sram", [
        ("cal_bank.sv", "  sram_256x64 u_ref0 (",
         "  logic obs_read0_late;\n\n"
         "  always_ff @(posedge mem_clk)\n"
         "    obs_read0_late <= rst_q & obs_read0;\n\n"
         "  sram_256x64 u_ref0 ("),
        ("cal_bank.sv", "    .ce    (write0 | obs_read0),", "    .ce    (write0 | obs_read0_late),"),
    ]),
    "ref0_read_early": ("sram", [
        ("bank_read.sv", "ref_read0 <= ref_pending[3] & ~ref_word[3][0];",
         "ref_read0 <= ref_pending[2] & ~ref_word[2][0];"),
    ]),
    "sram_gate_without_reads": ("sram", [
        ("cal_bank.sv", "    write_gate_en <= ~rst_q | wr_en | read_next;", "    write_gate_en <= ~rst_q | wr_en;"),
    ]),
    "read_gate_without_pipeline": ("drain", [
        ("cal_bank.sv", READ_GATE, "    read_gate_en <= ~rst_q | rd_valid | rd_valid_q;"),
    ]),
    "readout_gate_without_ending_q": ("readout", [
        ("cal_bank.sv", READOUT_GATE, READOUT_GATE.replace(" | lanes_ending_q", "")),
    ]),
    "readout_gate_without_select_q": ("readout", [
        ("cal_bank.sv", READOUT_GATE, READOUT_GATE.replace(" | (|acc_sel_q)", "")),
    ]),
    "config_gate_open": ("config_gate", [
        ("cal_bank.sv", "    config_gate_en <= ~rst_q | cfg_valid;", "    config_gate_en <= 1'b1;"),
    ]),
    "config_gate_without_reset": ("gate_reset", [
        ("cal_bank.sv", "    config_gate_en <= ~rst_q | cfg_valid;", "    config_gate_en <= cfg_valid;"),
    ]),
    "read_gate_open": ("read_gate", [
        ("cal_bank.sv", READ_GATE, "    read_gate_en <= 1'b1;"),
    ]),
    "write_pin_gate_open": ("write_pin_gate", [
        ("cal_bank.sv", "  assign write_pin_en = ~rst_q | wr_en | wr_en_q;", "  assign write_pin_en = 1'b1;"),
    ]),
    "readout_gate_open": ("readout_gate", [
        ("cal_bank.sv", READOUT_GATE, "    readout_gate_en <= 1'b1;"),
    ]),
}


def prepare(name, out):
    """Write the changed sources and a file list that names them."""
    out.mkdir(parents=True, exist_ok=True)
    changed = {}
    for file, old, new in MUTANTS[name][1]:
        text = changed.get(file) or (RTL / file).read_text()
        count = text.count(old)
        if count != 1:
            print(f"mutate: {name}: '{old.strip()}' occurs {count} times in rtl/{file}, expected once")
            return 1
        changed[file] = text.replace(old, new)
    for file, text in changed.items():
        (out / file).write_text(text)

    listed = []
    for path in (HERE / "files.f").read_text().split():
        source = (HERE / path).resolve()
        listed.append(str(out / source.name) if source.parent == RTL and source.name in changed else str(source))
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"mutate: {name}: {len(changed)} file(s) changed in {out}")
    return 0


def judge(names, folder):
    """Each mutant must fail its own check, and the unchanged copy must pass."""
    failed = 0
    for name in names:
        check = MUTANTS[name][0]
        log = folder / name / "sim.log"
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        verdict = lines[-1] if lines else "no log"
        failing = sorted(line.split()[2] for line in lines if line.startswith("bank_tb: check "))
        if check is None:
            ok = verdict == "BENCH PASS"
            print(f"selftest {name}: {'passes' if ok else 'FAIL, ' + verdict}")
        else:
            ok = verdict.startswith("BENCH FAIL") and check in failing
            first = next((line for line in lines if f"({check}):" in line), "")
            print(f"selftest {name}: {'caught by ' + check if ok else 'FAIL, not caught by ' + check}"
                  f" (failing checks: {', '.join(failing) or 'none'}; {verdict})")
            if first:
                print(f"  {first.strip()[:150]}")
        failed += not ok
    print(f"bank selftest: {'PASS' if failed == 0 else 'FAIL'} ({len(names) - failed} of {len(names)} as expected)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("list")
    one = commands.add_parser("prepare")
    one.add_argument("name", choices=sorted(MUTANTS))
    one.add_argument("--out", type=pathlib.Path, required=True)
    every = commands.add_parser("judge")
    every.add_argument("names", nargs="+", choices=sorted(MUTANTS))
    every.add_argument("--dir", type=pathlib.Path, required=True)
    args = parser.parse_args()

    if args.command == "list":
        print(" ".join(MUTANTS))
        return 0
    if args.command == "prepare":
        return prepare(args.name, args.out.resolve())
    return judge(args.names, args.dir)


if __name__ == "__main__":
    sys.exit(main())
