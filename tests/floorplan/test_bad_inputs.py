#!/usr/bin/env python3
"""Bad inputs that the floorplan check must refuse"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
CHECK = os.path.join(HERE, "check_floorplan.py")

# Inputs of the check, in the build folder or the repository
INPUTS = {
    "top_def": ("build", "imd3cal/final.def"),
    "top_place_def": ("build", "imd3cal/3_place.def"),
    "bank_def": ("build", "cal_bank/2_floorplan.def"),
    "bank_place_def": ("build", "cal_bank/final.def"),
    "bank_lef": ("build", "cal_bank/views/cal_bank.lef"),
    "bank_spares": ("build", "cal_bank/spares.rpt"),
    "top_spares": ("build", "imd3cal/spares.rpt"),
    "top_settings": ("root", "flow/imd3cal/settings.tcl"),
    "bank_settings": ("root", "flow/cal_bank/settings.tcl"),
}


def square_die(text):
    match = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    return text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {match.group(1)} {match.group(1)} )")


def bank3_upright(text):
    return re.sub(r"(- u_bank3 cal_bank \+ FIXED \( \d+ \d+ \) )S ", r"\1N ", text)


def wide_channel(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 3000}{match.group(3)}"
    return re.sub(r"(- u_bank1 cal_bank \+ FIXED \( )(\d+)( \d+ \))", shift, text)


def no_channel_blockages(text):
    return re.sub(r"^    - PLACEMENT \+ SOFT RECT.*\n", "", text, flags=re.M)


def pin_on_east(text):
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    pattern = r"(- tx_data\[0\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )"
    return re.sub(pattern, rf"\g<1>{int(die.group(1)) - 42}\g<2>", text, count=1, flags=re.S)


def top_layer_m8(text):
    return text.replace("set max_signal_layer M7", "set max_signal_layer M8")


def bank_layer_m7(text):
    return text.replace("set bank_signal_layers M2-M6", "set bank_signal_layers M2-M7")


def sram_turned(text):
    return re.sub(r"(- u_obs0\.u_ram fakeram_256x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text)


def tap_pins_outboard(text):
    return re.sub(r"(PIN tap_in\[0\].*?RECT\s+)[\d.]+ 0 [\d.]+", r"\g<1>2.0 0 2.048", text, flags=re.S)


def chain_cut(text):
    return re.sub(r"(- scan_out\[0\] \( PIN scan_out\[0\] \)) \( \S+ Y \)", r"\1", text)


def input_register_inward(text):
    pattern = r"(- u_writer\.tx_valid_q\S* \S+ \+ (?:PLACED|FIXED) \( )\d+( \d+ \))"
    return re.sub(pattern, r"\g<1>200016\g<2>", text, count=1)


def bank_off_track(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 24}{match.group(3)}"
    return re.sub(r"(- u_bank4 cal_bank \+ FIXED \( )(\d+)( \d+ \))", shift, text)


def fence_member_dropped(text):
    return text.replace(r" u_writer.tx_data_q\[0\]$_DFFE_PP_ + REGION west_ports ;", " + REGION west_ports ;")


def spare_no_area(text):
    return re.sub(r"^area \S+\n", "", text, flags=re.M)


def spare_area_over_band(text):
    return re.sub(r"^area \S+", "area 300.000", text, flags=re.M)


def spare_unread_line(text):
    return text.replace("\nend\n", "\nspare groups checked\nend\n")


def spare_wrong_master(text):
    return text.replace("spare_bank_1_2_aoi1 AOI22xp5_ASAP7_75t_L", "spare_bank_1_2_aoi1 AOI21xp5_ASAP7_75t_L")


def spare_slvt_flop(text):
    return re.sub(r"(spare_top_3_1_flop1 SDFHx1_ASAP7_75t_)R", r"\1SL", text)


def spare_placed(text):
    return re.sub(r"(cell spare_bank_3_3_xor0 \S+ )FIXED", r"\1PLACED", text)


def spare_flop_dont_touch(text):
    return re.sub(r"(cell spare_bank_2_4_flop1 \S+ \S+ \S+ \S+ dont_touch )0", r"\g<1>1", text)


def spare_shifted(text):
    return re.sub(r"(group spare_bank_4_1 grid .*? shift )\S+", r"\g<1>3.00", text)


def spare_far(text):
    return re.sub(r"^(logic \d+ largest )\S+", r"\g<1>26.000", text, flags=re.M)


# Top spares after a metal-only change: the report and the taken list of a
# change that takes one gate and one flop of the first group
TAKEN_GATE = "spare_top_0_0_nand0"
TAKEN_FLOP = "spare_top_0_0_flop1"


def set_load(text, name, load):
    return re.sub(rf"^(cell {name} .* load )\d+$", rf"\g<1>{load}", text, flags=re.M)


def taken_line(text, name):
    match = re.search(rf"^cell ({name}) (\S+) ", text, re.M)
    return f"cell {match.group(1)} {match.group(2)} group {name.rsplit('_', 1)[0]}\n" if match else ""


def eco_baseline(report):
    changed = set_load(set_load(report, TAKEN_GATE, 2), TAKEN_FLOP, 1)
    return changed, taken_line(report, TAKEN_GATE) + taken_line(report, TAKEN_FLOP)


def taken_unlisted(report, taken):
    return set_load(report, "spare_top_5_1_nor0", 1), taken


def listed_no_load(report, taken):
    return report, taken + taken_line(report, "spare_top_7_0_inv1")


def flop_unlisted(report, taken):
    return report, "".join(line + "\n" for line in taken.splitlines() if TAKEN_FLOP not in line)


def group_cell_missing(report, taken):
    return re.sub(r"^cell spare_top_9_1_xor0 .*\n", "", report, flags=re.M), taken


def taken_not_fixed(report, taken):
    return re.sub(rf"^(cell {TAKEN_GATE} \S+ )FIXED", r"\1PLACED", report, flags=re.M), taken


def spare_moved(text):
    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + 216}{match.group(3)}"
    return re.sub(r"(- spare_top_2_1_inv0 \S+ \+ FIXED \( )(\d+)( \d+ \))", shift, text)


def tie_outside(text):
    return text.replace("- spare_top_3_0_tie ( spare_top_3_0_flop0 CLK )",
                        "- spare_top_3_0_tie ( _57474_ A ) ( spare_top_3_0_flop0 CLK )", 1)


def bump_off_strap(text):
    return re.sub(r'\["M9", ([\d.]+), ', lambda m: f'["M9", {float(m.group(1)) + 3:g}, ', text, count=1)


# input, change, failure that must be printed
CASES = [
    ("top_def", square_die, "FAIL  top die"),
    ("top_def", bank3_upright, "FAIL  top bank u_bank3 in the south row is N"),
    ("top_def", wide_channel, "FAIL  top channel between u_bank0 and u_bank1 is 14.988 um"),
    ("top_def", no_channel_blockages, "FAIL  top channel between u_bank0 and u_bank1 has a soft"),
    ("top_def", pin_on_east, "FAIL  top west pins on the west edge (1 elsewhere"),
    ("top_settings", top_layer_m8, "FAIL  top routes signals up to M7"),
    ("bank_settings", bank_layer_m7, "FAIL  bank routes signals up to M6"),
    ("bank_def", sram_turned, "FAIL  bank SRAM u_obs0.u_ram (N) has its pins on the west"),
    ("bank_lef", tap_pins_outboard, "FAIL  bank tap_in pins between"),
    ("bank_place_def", chain_cut, ("FAIL  bank: chain 0 enters", "FAIL  bank: chain 0 walks back")),
    ("top_def", input_register_inward, "FAIL  top unit west_ports:"),
    ("top_def", bank_off_track, "FAIL  top bank u_bank4 (S) has its pins on their tracks"),
    ("top_place_def", fence_member_dropped,
     "FAIL  top unit west_ports: every register in group west_ports (placed, 1 not"),
    ("bank_spares", spare_no_area, "FAIL  bank spare report holds every kind of line (area missing)"),
    ("bank_spares", spare_area_over_band, ("FAIL  bank cell area", "plus 300.000 um2 of spares")),
    ("bank_spares", spare_unread_line, "FAIL  bank spare report lines all read (1 not, first line"),
    ("bank_spares", spare_wrong_master, "FAIL  bank: every spare has its kind's master in flavour L (1 not"),
    ("top_spares", spare_slvt_flop, "FAIL  top: every spare has its kind's master in flavour R (1 not"),
    ("bank_spares", spare_placed, "FAIL  bank: every spare FIXED (1 not, such as spare_bank_3_3_xor0 PLACED"),
    ("bank_spares", spare_flop_dont_touch, "FAIL  bank: dont_touch on every spare gate, buffer and tie cell, "
                                           "off every spare flop (1 not, such as spare_bank_2_4_flop1"),
    ("bank_spares", spare_shifted, "FAIL  bank: every group within 2 rows of its grid point (largest 3.00 rows"),
    ("top_spares", spare_far, "FAIL  top: every logic cell within 25 um of a group ("),
    ("top_def", spare_moved, "(1 differ, 0 not reported, such as spare_top_2_1_inv0 FIXED at 61.452 148.500 in the layout"),
    ("top_def", tie_outside, "FAIL  top: every spare is idle, no load but a tie cell's own group (1 not, "
                             "such as spare_top_3_0_tie0 driving _57474_ A outside its group)"),
]

# Layouts damaged by tests/floorplan/spare_cases.tcl: input, file in the
# case folder, failures that must all be printed
LAYOUT_CASES = {
    "removed": ([("bank_spares", "spares.rpt")],
                ["FAIL  bank spare groups: 21 counted, 21 listed, 22 expected",
                 "FAIL  bank spare groups named by their grid places (1 missing",
                 "FAIL  bank: every logic cell within 25 um of a group"]),
    "loaded": ([("bank_spares", "spares.rpt"), ("bank_place_def", "final.def")],
               ["FAIL  bank: every loaded scan flop is on a chain", "such as spare_bank_1_1_flop0 with 1 load)"]),
}

# Changes to the metal-only baseline, and the failure that must be printed
ECO_CASES = [
    (taken_unlisted, "FAIL  top: every spare off the taken list is idle, no load but a tie cell's own group "
                     "(1 not, such as spare_top_5_1_nor0 with load 1)"),
    (listed_no_load, "FAIL  top: taken spare spare_top_7_0_inv1 INVx1_ASAP7_75t_R group spare_top_7_0 drives 0 loads"),
    (flop_unlisted, f"(1 not, such as {TAKEN_FLOP} with load 1)"),
    (group_cell_missing, "FAIL  top: every group holds exactly 16 cells"),
    (taken_not_fixed, f"FAIL  top: every spare FIXED (1 not, such as {TAKEN_GATE} PLACED"),
]

BUMPS = os.path.join(ROOT, "flow", "imd3cal", "bumps.py")
CONFIG = "signoff/imd3cal.toml"


def run_check(paths, expected):
    """Run the check on one set of inputs; it must fail and print every expected line"""
    options = []
    for key, path in paths.items():
        options += ["--" + key.replace("_", "-"), path]
    result = subprocess.run([sys.executable, CHECK, *options], capture_output=True, text=True)
    missing = [text for text in expected if text not in result.stdout]
    return result.returncode, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of both levels")
    parser.add_argument("--layout-cases", help="folder of the damaged spare layouts, one subfolder a case")
    parser.add_argument("--jobs", type=int, default=4, help="checks run side by side")
    args = parser.parse_args()
    paths = {key: os.path.join(args.build if base == "build" else ROOT, path) for key, (base, path) in INPUTS.items()}
    for key, path in paths.items():
        if not os.path.exists(path):
            print(f"FAIL  input {path} is missing; build both levels to their final layouts first")
            return 1

    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        runs = []
        for key, change, expected in CASES:
            with open(paths[key]) as handle:
                original = handle.read()
            bad = change(original)
            if bad == original:
                print(f"FAIL  {change.__name__}: the change did not apply to {paths[key]}")
                failures += 1
                continue
            target = os.path.join(scratch, change.__name__ + os.path.splitext(paths[key])[1])
            with open(target, "w") as handle:
                handle.write(bad)
            expected = [expected] if isinstance(expected, str) else list(expected)
            runs.append((change.__name__, dict(paths, **{key: target}), expected))
        if args.layout_cases:
            for case, (files, expected) in LAYOUT_CASES.items():
                changed = {key: os.path.join(args.layout_cases, case, name) for key, name in files}
                absent = [path for path in changed.values() if not os.path.exists(path)]
                if absent:
                    print(f"FAIL  {case} layout: {absent[0]} is missing")
                    failures += 1
                    continue
                runs.append((f"{case} layout", dict(paths, **changed), expected))
        else:
            print("note  damaged spare layouts not given (--layout-cases), so not run")

        # The metal-only baseline must pass, each change of it must fail
        with open(paths["top_spares"]) as handle:
            original = handle.read()
        base_report, base_taken = eco_baseline(original)
        eco_runs = [("eco baseline", base_report, base_taken, [])]
        if base_report == original or len(base_taken.splitlines()) != 2:
            print(f"FAIL  eco baseline: {TAKEN_GATE} and {TAKEN_FLOP} are not both in {paths['top_spares']}")
            failures += 1
            eco_runs = []
        for change, expected in ECO_CASES:
            report, taken = change(base_report, base_taken)
            if (report, taken) == (base_report, base_taken):
                print(f"FAIL  {change.__name__}: the change did not apply to the metal-only baseline")
                failures += 1
                continue
            eco_runs.append((change.__name__, report, taken, [expected]))
        for name, report, taken, expected in eco_runs:
            inputs = dict(paths, top_spares=os.path.join(scratch, f"{name.replace(' ', '_')}.rpt"),
                          top_taken=os.path.join(scratch, f"{name.replace(' ', '_')}_taken.txt"))
            for key, text in (("top_spares", report), ("top_taken", taken)):
                with open(inputs[key], "w") as handle:
                    handle.write(text)
            runs.append((name, inputs, expected))

        # Run the checks side by side and print them in order
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = [pool.submit(run_check, inputs, expected) for _, inputs, expected in runs]
            for (name, _, expected), result in zip(runs, results):
                code, missing = result.result()
                if not expected:
                    print(("pass  " if code == 0 else "FAIL  ") + f"{name}: exit {code}, 0 expected")
                    failures += code != 0
                    continue
                caught = code != 0 and not missing
                print(("pass  " if caught else "FAIL  ") + f"{name}: exit {code}, "
                      + (f"reports '{expected[0]}'" + (f" and {len(expected) - 1} more" if len(expected) > 1 else "")
                         if caught else f"missing '{missing[0] if missing else expected[0]}'"))
                failures += not caught

        # A bump source moved off its strap must fail the bump check
        with open(os.path.join(ROOT, CONFIG)) as handle:
            original = handle.read()
        bad = bump_off_strap(original)
        target = os.path.join(scratch, "bump_off_strap.toml")
        with open(target, "w") as handle:
            handle.write(bad)
        result = subprocess.run([sys.executable, BUMPS, "--check", "--config", target,
                                 "--def", paths["top_def"]], capture_output=True, text=True)
        caught = bad != original and result.returncode != 0 and "FAIL  VDD" in result.stdout
        print(("pass  " if caught else "FAIL  ") + f"bump_off_strap: exit {result.returncode}, "
              + ("reports 'FAIL  VDD'" if caught else "missing 'FAIL  VDD'"))
        failures += not caught
        shutil.rmtree(scratch, ignore_errors=True)
    total = len(CASES) + (len(LAYOUT_CASES) if args.layout_cases else 0) + len(ECO_CASES) + 2
    print(f"bad inputs: {total - failures} of {total} refused or, for the metal-only baseline, passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
