#!/usr/bin/env python3
"""Show that each surviving mutant fails a run of the bench or a unit test."""

import argparse
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

import apply

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUNS = ["workload", "lag_sweep_apply", "core_reset_traffic", "core_reset_pulse", "apb_reset_traffic",
        "capture_abandon", "segments_fullscale_saturation", "abort_enable", "apb_registers_irq",
        "phase_convergence", "model_case_replay", "scan_shift", "abandon_saturation"]
BANK_CASES = ["2-3-37", "2-0-13", "2-5-0", "2-1-63", "2-2-6", "2-4-23"]

# mutant: the run that must fail, and a part of its first mismatch
BENCH = {
    "bank3_lane_gate": ("workload", "u_bank0.u_bank_gate_window: lane gate open with no read"),
    "bank7_lane_test_pin": ("scan_shift", "u_bank0.u_lane_gate.u_icg.u_gated_clock_check gave 0 gated edges"),
    "top21_lane_test_pin": ("scan_shift", "u_bank2.u_lane_gate.u_icg.u_gated_clock_check gave 0 gated edges"),
    "top90_hold_bit2": ("workload", "root gate open"),
    "bank103_sram_gate": ("workload", "u_bank0.u_bank_gate_window: SRAM gate open with no write"),
    "check_lag_gate_open": ("workload", "lag search gate open with no bank activity"),
    "check_corr_gate_open": ("workload", "correlation gate open"),
    "check_lag_gate_late": ("workload", "cycles after the last activity"),
    "check_root_late": ("workload", "root gate closed at a word on its pins"),
    "check_root_reset": ("workload", "root gate closed in reset"),
    "check_lane_reset": ("workload", "u_bank0.u_bank_gate_window: inner gates not forced open"),
    "abandons_wrap": ("abandon_saturation", "read of ABANDONS"),
    "abandons_top_bit0": ("abandon_saturation", "read of ABANDONS"),
    "abandons_top_bit15": ("abandon_saturation", "read of ABANDONS"),
    "abandons_reset_lost": ("abandon_saturation", "first ABANDONS read after the core reset gave 0000ffff"),
    "abandon_irq_at_top": ("abandon_saturation", "irq 0, expected 1"),
    "revision_1": ("workload", "ID read 1d3c0216"),
    "revision_3": ("workload", "ID read 1d3c0236"),
    "revision_in_ctrl": ("abandon_saturation", "read of CTRL"),
    "bridge_refusal_late": ("abandon_saturation", "refused 1 after 4 pclk cycles, expected at once in 3"),
    "hold_exit_on_disable": ("abort_enable", "expected 00000002 (mask ffffffff), seen 0000000b"),
    "pending_cleared_on_disable": ("abort_enable", "expected 00000002 (mask ffffffff), seen 00000000"),
    "answer_reset_any_request": ("core_reset_pulse", "read of LAG answered OKAY with 00000000"),
}

# mutant: the part of the first error of the bridge unit test that must kill it
# at both lane counts
UNIT_CASES = ["apb-2", "apb-1"]
UNIT = {
    "ack_reset_any_request": "while the request was still up",
    "answer_reset_any_request": "answer changed at clk cycle",
}

BANK = {
    "bank2_obs_bit0": "obs cycle",
    "bank5_gain_valid": "R0:",
    "bank94_lane_reset": "readout gate open 1000 edges or more after the lanes drained",
    "bank95_threshold_valid": "tap_out",
    "bank110_gain_always": "R0:",
    "bank101_read_gate_open": "read gate open",
    "top13_readout_drain_held": "readout gate open",
    "top101_config_gate_reset": "configuration gate closed in the bank's reset",
    "top104_readout_terms_inverted": "readout gate",
}


def first_mismatch(log):
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        if "MISMATCH" in line:
            return line
    return ""


def verdict(log):
    lines = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines()
             if not line.startswith("- ")]
    return lines[-1] if lines else ""


def bench_kills(args, names):
    failed = 0
    for name in names:
        run, expected = BENCH.get(name, (None, None))
        start = time.monotonic()
        work = args.out / name
        if name == "released":
            work.mkdir(parents=True, exist_ok=True)
            listing = ROOT / "tb" / "imd3cal_tb.f"
        else:
            apply.apply(name, work)
            listing = work / "imd3cal_tb.f"
        build = args.bench_out / name
        build.mkdir(parents=True, exist_ok=True)
        command = (shlex.split(args.builder) + shlex.split(args.build_flags)
                   + ["-f", str(listing), str(ROOT / "tb" / "gated_clock_check.sv"), "--top", "imd3cal_tb",
                      "-Mdir", str(build / "obj"), "-o", "imd3cal_tb"])
        with open(build / "build.log", "w") as out:
            if subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
                print(f"{name}: FAIL (the bench does not build, see {build / 'build.log'})", flush=True)
                failed += 1
                continue

        # every run, so that the table shows all that catch the mutant
        caught = []
        for each in RUNS if run is None else [run] + [r for r in RUNS if r != run]:
            log = build / f"{each}.log"
            with open(log, "w") as out:
                subprocess.run([str(build / "obj" / "imd3cal_tb"), *shlex.split(args.run_flags), f"+test={each}",
                                f"+period_ns={args.period}"], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                               timeout=300)
            if verdict(log) != "BENCH PASS":
                caught.append(each)
        seconds = time.monotonic() - start
        if name == "released":
            if caught:
                print(f"released RTL: FAIL ({', '.join(caught)} fail without a mutant)", flush=True)
                failed += 1
            else:
                print(f"released RTL: every run passes ({seconds:.0f} s)", flush=True)
            continue
        mismatch = first_mismatch(build / f"{run}.log")
        if run in caught and expected in mismatch:
            print(f"{name}: killed by {run} ({seconds:.0f} s), also failing: {', '.join(caught[1:]) or 'none'}",
                  flush=True)
            print(f"  {mismatch.strip()[:160]}", flush=True)
        else:
            print(f"{name}: FAIL (expected {run} to fail with '{expected}', failing runs: "
                  f"{', '.join(caught) or 'none'})", flush=True)
            failed += 1
    return failed


# The unit test's Makefile finds the RTL two folders above itself, so each
# copy gets a tree of its own beside its rtl folder.
def unit_tree(work):
    tree = work / "tree"
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "tests").mkdir(parents=True)
    (tree / "rtl").symlink_to(work / "rtl" if (work / "rtl").is_dir() else ROOT / "rtl")
    for folder in ["tb", "tools", "model"]:
        (tree / folder).symlink_to(ROOT / folder)
    shutil.copytree(ROOT / "tests" / "topctl", tree / "tests" / "topctl")
    return tree


def unit_kills(args, names):
    failed = 0
    for name in names:
        start = time.monotonic()
        work = args.out / name
        if name == "released":
            work.mkdir(parents=True, exist_ok=True)
        else:
            apply.apply(name, work)
        tree = unit_tree(work)
        build = work / "topctl"
        if build.exists():
            shutil.rmtree(build)
        targets = [str(build / f"{case}.pass") for case in UNIT_CASES]
        command = ["make", "--no-print-directory", "-k", "-C", str(tree / "tests" / "topctl"), f"BUILD={build}",
                   *targets]
        with open(work / "topctl.log", "w") as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=600)
        caught = []
        first = ""
        for case in UNIT_CASES:
            log = build / case / "sim.log"
            if not log.is_file():
                print(f"{name}: FAIL (unit case {case} did not run, see {work / 'topctl.log'})", flush=True)
                failed += 1
                break
            lines = log.read_text(errors="replace").splitlines()
            if not lines or lines[-1] != "apb_bridge_tb: PASS":
                caught.append(case)
                errors = [line for line in lines if line.startswith("ERROR")]
                first = first or (errors[0] if errors else (lines[-1] if lines else "empty log"))
        else:
            seconds = time.monotonic() - start
            if name == "released":
                if caught:
                    print(f"released RTL: FAIL (unit cases {', '.join(caught)} fail without a mutant)", flush=True)
                    failed += 1
                else:
                    print(f"released RTL: unit cases {', '.join(UNIT_CASES)} pass ({seconds:.0f} s)", flush=True)
            elif caught == UNIT_CASES and UNIT[name] in first:
                print(f"{name}: killed by unit cases {', '.join(caught)} ({seconds:.0f} s)", flush=True)
                print(f"  {first.strip()[:160]}", flush=True)
            else:
                print(f"{name}: FAIL (expected unit cases {', '.join(UNIT_CASES)} to fail with '{UNIT[name]}', "
                      f"failing: {', '.join(caught) or 'none'}, first error: {first.strip()[:120]})", flush=True)
                failed += 1
    return failed


def bank_kills(args, names):
    failed = 0
    for name in names:
        start = time.monotonic()
        work = args.out / name
        apply.apply(name, work)
        build = work / "bank"
        command = ["make", "--no-print-directory", "-k", "-C", str(ROOT / "tests" / "bank"), f"BUILD={build}",
                   f"FILES={work / 'bank_files.f'}", f"CASES={' '.join(BANK_CASES)}", f"-j{args.threads}"]
        with open(work / "bank.log", "w") as out:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        caught = []
        mismatch = ""
        for case in BANK_CASES:
            log = build / case / "sim.log"
            if not log.is_file():
                print(f"{name}: FAIL (case {case} did not run, see {work / 'bank.log'})", flush=True)
                failed += 1
                break
            if verdict(log) != "BENCH PASS":
                caught.append(case)
                mismatch = mismatch or first_mismatch(log)
        else:
            seconds = time.monotonic() - start
            if caught and BANK[name] in mismatch:
                print(f"{name}: killed by {len(caught)} of {len(BANK_CASES)} bank cases ({seconds:.0f} s)", flush=True)
                print(f"  {mismatch.strip()[:160]}", flush=True)
            else:
                print(f"{name}: FAIL (expected a mismatch '{BANK[name]}', failing cases: "
                      f"{', '.join(caught) or 'none'})", flush=True)
                failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["bench", "bank"])
    parser.add_argument("names", nargs="*", help="mutants to run, all of the level by default")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the RTL copies")
    parser.add_argument("--bench-out", type=pathlib.Path, help="folder of the bench builds")
    parser.add_argument("--builder", help="command that builds the bench")
    parser.add_argument("--build-flags", default="")
    parser.add_argument("--run-flags", default="")
    parser.add_argument("--period", default="0.678")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    args.out = args.out.resolve()
    known = set(BENCH) | set(UNIT) | {"released"} if args.level == "bench" else set(BANK)
    unknown = [name for name in args.names if name not in known]
    if unknown:
        parser.error(f"no {args.level} mutant named {', '.join(unknown)}")

    if args.level == "bench":
        if not args.builder or not args.bench_out:
            parser.error("bench needs --builder and --bench-out")
        args.bench_out = args.bench_out.resolve()
        names = args.names or ["released"] + list(BENCH)
        unit = [name for name in (args.names or ["released"] + list(UNIT)) if name in UNIT or name == "released"]
        failed = bench_kills(args, [name for name in names if name in BENCH or name == "released"])
        failed += unit_kills(args, unit)
        total = len([name for name in names if name in BENCH or name == "released"]) + len(unit)
    else:
        names = args.names or list(BANK)
        failed = bank_kills(args, names)
        total = len(names)
    print(f"{total - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
