#!/usr/bin/env python3
"""Self test of the bench's gated clock count, and the gate cells that it binds"""

import argparse
import gzip
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH_LIST = ROOT / "tb" / "imd3cal_tb.f"
CHECKER = ROOT / "tb" / "gated_clock_check.sv"
WRAPPER = ROOT / "rtl" / "clock_gate.sv"
MODELS = ROOT / "tb" / "models"

# the checker's report as it closes a window, and the bind lines of the gate cells
REPORT_LINE = '    imd3cal_tb.gate_report($sformatf("%m"), clk_edges, gated_edges, enabled_edges);\n'
CELL_BIND = re.compile(r"^bind (ICG\w+) gated_clock_check u_gated_clock_check .*;\n", re.M)
WRAPPER_BIND = re.compile(r"^bind clock_gate gate_wrapper_mark ", re.M)
GATE_CELL = re.compile(r"\b(ICG\w+_ASAP7_75t_\w+)\b")
RESIZED_CELL = "ICGx4DC_ASAP7_75t_SL"

COUNT = re.compile(r"bench: (\d+) of (\d+) gated clocks reported \((.*)\)")
NOTE = re.compile(r"\] (\d+) of (\d+) gated clocks reported on \d+ (idle|scan shift) cycles "
                  r"\((\d+) checkers, (\d+) clock_gate wrappers\)")

CASES = {
    "unbound": "the bench built without the checkers",
    "silent": "one checker that never reports",
    "unchecked": "every gate cell without its checker, the wrappers still marked",
    "resized": "the gate cell swapped for another size and flavour of the kit",
}


def fail(message):
    sys.exit(f"gate_selftest: {message}")


def bench_files():
    files = [line.strip() for line in BENCH_LIST.read_text().splitlines() if line.strip()]
    if any(entry.startswith(("+", "-")) for entry in files):
        fail(f"{BENCH_LIST} holds options, which this script does not carry over")
    return [str(ROOT / entry) for entry in files]


def silent_checker(text):
    """The checker that sorts first by name stays silent; every other one reports."""
    if text.count(REPORT_LINE) != 1:
        fail(f"the report line of {CHECKER.name} was not found exactly once")
    silenced = ('    if (imd3cal_tb.gate_reports.first(first_checker) == 0 || $sformatf("%m") != first_checker)\n'
                '  ' + REPORT_LINE)
    text = text.replace(REPORT_LINE, silenced)
    declaration = "  int enabled_edges = 0;\n"
    if text.count(declaration) != 1:
        fail(f"the edge counters of {CHECKER.name} were not found")
    return text.replace(declaration, declaration + "  string first_checker;\n")


def unchecked_checker(text):
    text, removed = CELL_BIND.subn("", text)
    if removed == 0 or not WRAPPER_BIND.search(text):
        fail(f"{CHECKER.name} has {removed} gate cell binds and no wrapper mark to keep")
    print(f"gate_selftest: {removed} gate cell binds left out")
    return text


def resized_sources(out, files):
    wrapper = WRAPPER.read_text()
    cells = sorted(set(GATE_CELL.findall(wrapper)))
    if len(cells) != 1:
        fail(f"{WRAPPER.name} names the gate cells {cells or 'none'}, where one was expected")
    cell = cells[0]
    if cell == RESIZED_CELL:
        fail(f"{WRAPPER.name} already uses {RESIZED_CELL}")
    model = MODELS / f"{cell}.sv"
    if not model.exists():
        fail(f"no own model {model} of the wrapper's cell {cell}")
    (out / "clock_gate.sv").write_text(re.sub(rf"\b{cell}\b", RESIZED_CELL, wrapper))
    (out / f"{RESIZED_CELL}.sv").write_text(re.sub(rf"\b{cell}\b", RESIZED_CELL, model.read_text()))
    swaps = {str(WRAPPER): str(out / "clock_gate.sv"), str(model): str(out / f"{RESIZED_CELL}.sv")}
    if not all(path in files for path in swaps):
        fail(f"{BENCH_LIST.name} does not list both {WRAPPER.name} and {model.name}")
    print(f"gate_selftest: every clock_gate wrapper holds {RESIZED_CELL} instead of {cell}")
    return [swaps.get(path, path) for path in files]


def prepare(args):
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = bench_files()
    checker = CHECKER.read_text()
    if args.case == "unbound":
        checkers = []
    elif args.case == "silent":
        (out / "gated_clock_check.sv").write_text(silent_checker(checker))
        checkers = [str(out / "gated_clock_check.sv")]
    elif args.case == "unchecked":
        (out / "gated_clock_check.sv").write_text(unchecked_checker(checker))
        checkers = [str(out / "gated_clock_check.sv")]
    else:
        files = resized_sources(out, files)
        checkers = [str(CHECKER)]
    (out / "files.f").write_text("\n".join(files + checkers) + "\n")
    print(f"gate_selftest: {args.case}: {CASES[args.case]}, sources in {out / 'files.f'}")


def judge(args):
    lines = pathlib.Path(args.log).read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if not line.startswith("- ")]
    verdict = verdicts[-1] if verdicts else ""
    mismatches = [line for line in lines if "MISMATCH" in line]
    first = mismatches[0] if mismatches else ""
    count = COUNT.search(first)
    notes = [NOTE.search(line) for line in lines if NOTE.search(line)]

    if args.case == "resized":
        if verdict != "BENCH PASS" or "BENCH FAIL" in lines:
            fail(f"resized: the run ended with '{verdict}', first mismatch: {first or 'none'}")
        full = [note for note in notes if note.group(1) == note.group(2) == note.group(4) == note.group(5)
                and int(note.group(1)) > 0]
        if len(notes) != 3 or len(full) != 3:
            fail(f"resized: {len(full)} of {len(notes)} windows had every gate reporting, where 3 of 3 were expected")
        print(f"gate_selftest: resized: PASS ({notes[0].group(1)} gates of cell {RESIZED_CELL} reported "
              f"in each of 3 windows)")
        return

    if "BENCH FAIL" not in lines or "BENCH PASS" in lines:
        fail(f"{args.case}: the run ended with '{verdict}' and no BENCH FAIL, where the count check had to fail it")
    if not count:
        fail(f"{args.case}: the first mismatch is not the count message: {first or 'none'}")
    reported, known, reason = int(count.group(1)), int(count.group(2)), count.group(3)
    if args.case == "unbound":
        good = reported == 0 and known == 0 and reason == "no checker bound and no clock_gate wrapper marked"
    elif args.case == "silent":
        good = known >= 2 and reported == known - 1 and reason.endswith(".u_gated_clock_check sent 0 reports")
    else:
        good = known >= 1 and reported == 0 and reason.startswith("clock_gate wrapper ") \
            and reason.endswith(" holds no checker")
    if not good:
        fail(f"{args.case}: the count message does not fit the case: {first}")
    print(f"gate_selftest: {args.case}: PASS (the run failed with: bench: {reported} of {known} gated clocks "
          f"reported ({reason}))")


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as source:
        return source.read()


def gate_cells(args):
    library = set()
    for path in args.liberty:
        text = read_liberty(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r"^\s*clock_gating_integrated_cell\s*:", text[start:end], re.M):
                library.add(name)
    if not library:
        fail(f"no clock gate cell in the {len(args.liberty)} Liberty files given")
    bound = set(CELL_BIND.findall(pathlib.Path(args.checker).read_text()))
    missing = sorted(library - bound)
    unknown = sorted(bound - library)
    print(f"gate_selftest: {len(library)} clock gate cells in {len(args.liberty)} Liberty files, "
          f"{len(bound)} bound in {args.checker}")
    for name in missing:
        print(f"gate_selftest: no checker bound to {name}")
    for name in unknown:
        print(f"gate_selftest: a checker bound to {name}, which no Liberty file holds")
    if missing or unknown:
        fail(f"FAIL ({len(missing)} gate cells unbound, {len(unknown)} binds to unknown cells)")
    print("gate_selftest: PASS (every clock gate cell of the kit has a checker)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="write the sources of one case")
    command.add_argument("case", choices=sorted(CASES))
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge", help="judge the scan_shift log of one case")
    command.add_argument("case", choices=sorted(CASES))
    command.add_argument("--log", required=True)
    command = commands.add_parser("cells", help="require a checker bind for every clock gate cell of the kit")
    command.add_argument("--checker", required=True)
    command.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    {"prepare": prepare, "judge": judge, "cells": gate_cells}[args.command](args)


if __name__ == "__main__":
    main()
