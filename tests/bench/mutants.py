#!/usr/bin/env python3
"""Run the top-level testbench against single-line faults in a copy of the RTL."""

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNS = ["workload", "lag_sweep_apply", "core_reset_traffic", "core_reset_pulse", "apb_reset_traffic",
        "capture_abandon", "segments_fullscale_saturation", "abort_enable", "apb_registers_irq",
        "phase_convergence", "model_case_replay", "scan_shift", "abandon_saturation"]
CHECKERS = ["tb/gated_clock_check.sv"]

# each rule turns one match on a line into its faulty form
RULES = [
    ("equality inverted", r"==", "!="),
    ("inequality inverted", r"!=", "=="),
    ("less-than widened", r"(?<![<=])<(?![<=])", "<="),
    ("at-least narrowed", r">=", ">"),
    ("and to or", r"&&", "||"),
    ("or to and", r"\|\|", "&&"),
    ("plus to minus", r"(?<=\s)\+(?=\s)", "-"),
    ("minus to plus", r"(?<=\s)-(?=\s)", "+"),
    ("bit stuck low", r"1'b1", "1'b0"),
    ("bit stuck high", r"1'b0", "1'b1"),
    ("constant bit flipped", r"(?<=')d(\d+)", None),
    ("condition inverted", r"if \((.+)\)(\s*(begin)?)$", None),
    ("register stuck", r"<= ([^;]+);", None),
    ("test pin held low", r"(?:\.test_enable\s*\(|\.SE\s*\(|assign test_enable = )([^);]+)", "1'b0"),
    ("test pin held high", r"(?:\.test_enable\s*\(|\.SE\s*\(|assign test_enable = )([^);]+)", "1'b1"),
]


def candidate_lines(files):
    sites = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines()):
            code = line.split("//")[0]
            if not code.strip() or re.match(r"\s*(localparam|parameter|input|output|logic|module|import)", code):
                continue
            for index, (name, pattern, _) in enumerate(RULES):
                match = re.search(pattern, code)
                if not match:
                    continue
                # a register already loaded with zero gives no fault
                if name == "register stuck" and re.fullmatch(r"\s*('0|\d+'[bdh]0+|0)\s*", match.group(1)):
                    continue
                sites.append((path, number, index))
    return sites


def mutate(line, rule):
    name, pattern, replacement = rule
    if name.startswith("test pin"):
        match = re.search(pattern, line)
        return line[:match.start(1)] + replacement + line[match.end(1):]
    if replacement is not None:
        matches = list(re.finditer(pattern, line))
        match = random.choice(matches)
        return line[:match.start()] + replacement + line[match.end():]
    if name == "constant bit flipped":
        match = random.choice(list(re.finditer(pattern, line)))
        value = int(match.group(1)) ^ 1
        return line[:match.start(1)] + str(value) + line[match.end(1):]
    if name == "condition inverted":
        match = re.search(pattern, line)
        return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]
    match = re.search(pattern, line)
    return line[:match.start(1)] + "'0" + line[match.end(1):]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def verdict(log):
    lines = [line for line in pathlib.Path(log).read_text().splitlines() if not line.startswith("- ")]
    return lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "bench" / "mutants")
    parser.add_argument("--builder", default="verilator", help="command that takes the build options of the bench")
    parser.add_argument("--site", action="append", default=[], metavar="FILE:LINE",
                        help="mutate only this line of the RTL, once for each rule that matches it; repeatable")
    parser.add_argument("--rule", help="with --site, apply only the rule of this name")
    args = parser.parse_args()

    random.seed(args.seed)
    print("mutants of one copy of the RTL and the bench, taken at the start", flush=True)
    # runs that fail without a fault cannot judge one
    work = args.out / "base"
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    shutil.copytree(ROOT / "tb", work / "tb")
    shutil.copytree(ROOT / "tests" / "cases", work / "tests" / "cases")
    build = args.builder.split() + ["--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(args.threads),
             "-f", "tb/imd3cal_tb.f", *CHECKERS, "--top", "imd3cal_tb", "-Mdir", "obj", "-o", "imd3cal_tb"]
    if subprocess.run(build, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
        print("the unchanged RTL does not build", flush=True)
        return 1
    runs = []
    for name in RUNS:
        log = work / f"{name}.log"
        subprocess.run(["./obj/imd3cal_tb", "+verilator+quiet", f"+test={name}", "+period_ns=0.678"],
                       cwd=work, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=120)
        if verdict(log) == "BENCH PASS":
            runs.append(name)
        else:
            print(f"run {name} fails on the unchanged RTL and is left out", flush=True)
    tb_copy = work / "tb"
    rtl_copy = work / "rtl"
    sites = candidate_lines(sorted(path for path in rtl_copy.glob("*.sv") if path.name != "imd3cal_pkg.sv"))
    print(f"{len(sites)} candidate sites", flush=True)

    # chosen lines are each taken once, in the order given
    if args.site:
        chosen = []
        for site in args.site:
            name, _, line = site.rpartition(":")
            picked = [(path, number, index) for path, number, index in sites
                      if path.name == pathlib.Path(name).name and number + 1 == int(line)
                      and (args.rule is None or RULES[index][0] == args.rule)]
            if not picked:
                print(f"no rule applies to {site}", flush=True)
                return 1
            chosen += picked
        draws = chosen
    else:
        draws = [random.choice(sites) for _ in range(args.count)]

    caught = 0
    for number, (path, line_number, rule_index) in enumerate(draws):
        work = args.out / f"m{number:03d}"
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(rtl_copy, work / "rtl")
        shutil.copytree(tb_copy, work / "tb")
        shutil.copytree(ROOT / "tests" / "cases", work / "tests" / "cases")
        target = work / "rtl" / path.name
        lines = target.read_text().splitlines()
        original = lines[line_number]
        lines[line_number] = mutate(original, RULES[rule_index])
        target.write_text("\n".join(lines) + "\n")
        where = f"{path.name}:{line_number + 1} {RULES[rule_index][0]}"
        print(f"mutant {number}: {where}\n  - {original.strip()}\n  + {lines[line_number].strip()}", flush=True)

        # build, then stop at the first run that fails
        start = time.time()
        code = subprocess.run(build, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
        if code != 0:
            print("  does not build, not counted", flush=True)
            continue
        seen = None
        for name in runs:
            log = work / f"{name}.log"
            code = subprocess.run(["./obj/imd3cal_tb", "+verilator+quiet", f"+test={name}", "+period_ns=0.678"],
                                  cwd=work, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=120).returncode
            if verdict(log) != "BENCH PASS":
                seen = name
                break
        if seen:
            caught += 1
            print(f"  caught by {seen} ({time.time() - start:.0f} s)", flush=True)
        else:
            print(f"  SURVIVED ({time.time() - start:.0f} s)", flush=True)
        shutil.rmtree(work / "obj", ignore_errors=True)
    print(f"{caught} of {len(draws)} caught", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
