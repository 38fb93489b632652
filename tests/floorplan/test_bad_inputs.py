#!/usr/bin/env python3
"""Bad inputs that the floorplan check must refuse"""

import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
CHECK = os.path.join(HERE, "check_floorplan.py")

INPUTS = {
    "top_def": "build/imd3cal/final.def",
    "bank_def": "build/cal_bank/2_floorplan.def",
    "bank_place_def": "build/cal_bank/final.def",
    "bank_lef": "build/cal_bank/views/cal_bank.lef",
    "top_settings": "flow/imd3cal/settings.tcl",
    "bank_settings": "flow/cal_bank/settings.tcl",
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
    ("bank_place_def", chain_cut, "FAIL  bank: chain 0 enters"),
    ("top_def", input_register_inward, "FAIL  top unit west_ports:"),
    ("top_def", bank_off_track, "FAIL  top bank u_bank4 (S) has its pins on their tracks"),
]

BUMPS = os.path.join(ROOT, "flow", "imd3cal", "bumps.py")
CONFIG = "signoff/imd3cal.toml"


def main():
    for key, path in INPUTS.items():
        if not os.path.exists(os.path.join(ROOT, path)):
            print(f"FAIL  input {path} is missing; build the floorplan and placement of both levels first")
            return 1
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for key, change, expected in CASES:
            source = os.path.join(ROOT, INPUTS[key])
            with open(source) as handle:
                original = handle.read()
            bad = change(original)
            if bad == original:
                print(f"FAIL  {change.__name__}: the change did not apply to {INPUTS[key]}")
                failures += 1
                continue
            target = os.path.join(scratch, change.__name__ + os.path.splitext(source)[1])
            with open(target, "w") as handle:
                handle.write(bad)
            options = []
            for other, path in INPUTS.items():
                options += ["--" + other.replace("_", "-"), target if other == key else os.path.join(ROOT, path)]
            result = subprocess.run([sys.executable, CHECK, *options], capture_output=True, text=True)
            caught = result.returncode != 0 and expected in result.stdout
            print(("pass  " if caught else "FAIL  ") + f"{change.__name__}: exit {result.returncode}, "
                  + ("reports '" + expected + "'" if caught else "missing '" + expected + "'"))
            failures += not caught

        # A bump source moved off its strap must fail the bump check
        with open(os.path.join(ROOT, CONFIG)) as handle:
            original = handle.read()
        bad = bump_off_strap(original)
        target = os.path.join(scratch, "bump_off_strap.toml")
        with open(target, "w") as handle:
            handle.write(bad)
        result = subprocess.run([sys.executable, BUMPS, "--check", "--config", target,
                                 "--def", os.path.join(ROOT, INPUTS["top_def"])], capture_output=True, text=True)
        caught = bad != original and result.returncode != 0 and "FAIL  VDD" in result.stdout
        print(("pass  " if caught else "FAIL  ") + f"bump_off_strap: exit {result.returncode}, "
              + ("reports 'FAIL  VDD'" if caught else "missing 'FAIL  VDD'"))
        failures += not caught
        shutil.rmtree(scratch, ignore_errors=True)
    total = len(CASES) + 1
    print(f"bad inputs: {total - failures} of {total} refused")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
