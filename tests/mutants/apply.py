#!/usr/bin/env python3
"""Write a copy of the RTL with one surviving mutant applied."""

import argparse
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# A lane-level change is tied to one lane through this parameter, which only
# the copies have.
LANE_PARAMETER = [
    ("cal_lane.sv", 4, "  parameter bit OWN_PREDECESSOR = 1'b0",
     "  parameter bit OWN_PREDECESSOR = 1'b0,\n  parameter bit MUTANT = 1'b0"),
]


def lane_select(lane):
    return [("cal_bank.sv", 296, "      .OWN_PREDECESSOR (LANES == 1)",
             f"      .OWN_PREDECESSOR (LANES == 1),\n      .MUTANT (h == {lane})")]


# Each edit is (file, line, text on that line, replacement of that text),
# and may end with the text of a unique line above it, where the text alone
# is not unique. A
# change inside one bank instance is tied to it through bank_id, which the top
# ties to a constant.
MUTANTS = {
    # bank: bit 0 of the low observation word stuck at 1
    "bank2_obs_bit0": [
        ("bank_read.sv", 124, "(low_odd2 ? obs1_rdata[31:0] : obs0_rdata[31:0])",
         "((low_odd2 ? obs1_rdata[31:0] : obs0_rdata[31:0]) | 32'd1)"),
    ],
    # bank: the lane gate opens whenever read_pipe[5] is low, in bank 0
    "bank3_lane_gate": [
        ("cal_bank.sv", 152, "~rst_q | read_pipe[5] |",
         "~rst_q | (bank_id == 3'd0 ? ~read_pipe[5] : read_pipe[5]) |"),
    ],
    # bank: the gain loads on address 7 without cfg_valid
    "bank5_gain_valid": [
        ("bank_config.sv", 29, "cfg_valid && cfg_addr == 3'd7", "1'b1 && cfg_addr == 3'd7"),
    ],
    # bank: the lane gate's test pin held at 0, in bank 0
    "bank7_lane_test_pin": [
        ("cal_bank.sv", 164, ".test_enable (test_enable)",
         ".test_enable (bank_id == 3'd0 ? 1'b0 : test_enable)", "clock_gate u_lane_gate ("),
    ],
    # bank: lane 1's valid pipe loses its reset
    "bank94_lane_reset": LANE_PARAMETER + lane_select(1) + [
        ("cal_lane.sv", 73, "valid_pipe <= '0;", "valid_pipe <= MUTANT ? {valid_pipe[ALIGN:0], in_valid} : '0;"),
    ],
    # bank: the thresholds load on their addresses without cfg_valid
    "bank95_threshold_valid": [
        ("bank_config.sv", 19, "cfg_valid && cfg_addr == 3'(k)", "1'b1 && cfg_addr == 3'(k)"),
    ],
    # bank: the read gate's enable held at 1 (release 1.2)
    "bank101_read_gate_open": [
        ("cal_bank.sv", 177, "~rst_q | rd_valid | rd_valid_q | (|read_pipe)", "1'b1"),
    ],
    # bank: the gain loads on every cycle
    "bank110_gain_always": [
        ("bank_config.sv", 29, "cfg_valid && cfg_addr == 3'd7", "1'b1"),
    ],
    # top: the readout gate's delayed drain term held at 1, in bank 3 (release 1.2)
    "top13_readout_drain_held": [
        ("cal_bank.sv", 427, "lanes_ending_q <= lanes_ending;",
         "lanes_ending_q <= (bank_id == 3'd3) ? 1'b1 : lanes_ending;"),
    ],
    # top: the configuration gate no longer opened by the reset, in bank 5
    # (release 1.2)
    "top101_config_gate_reset": [
        ("cal_bank.sv", 201, "config_gate_en <= ~rst_q | cfg_valid;",
         "config_gate_en <= ((bank_id == 3'd5) ? 1'b0 : ~rst_q) | cfg_valid;"),
    ],
    # top: the reset and drain terms of the readout gate inverted, in bank 5
    # (release 1.2)
    "top104_readout_terms_inverted": [
        ("cal_bank.sv", 429, "~rst_q | lanes_ending | lanes_ending_q | (|acc_sel)",
         "((bank_id == 3'd5) ? ~(~rst_q | lanes_ending | lanes_ending_q) : (~rst_q | lanes_ending | lanes_ending_q))"
         " | (|acc_sel)"),
    ],
    # top: the lane gate's test pin held at 0, in bank 2
    "top21_lane_test_pin": [
        ("cal_bank.sv", 164, ".test_enable (test_enable)",
         ".test_enable (bank_id == 3'd2 ? 1'b0 : test_enable)", "clock_gate u_lane_gate ("),
    ],
    # top: bit 2 of cube_lo_i stuck at 0 in lane 0
    "top28_cube_bit2": LANE_PARAMETER + lane_select(0) + [
        ("cal_lane.sv", 270, "25'(cube_lo_i)", "25'(MUTANT ? (cube_lo_i & ~19'sd4) : cube_lo_i)"),
    ],
    # top: bit 2 of the next drain count inverted whenever no request is present
    "top90_hold_bit2": [
        ("bank_gate_control.sv", 36, "end else if (hold_count != 5'd0) begin", "end else begin"),
        ("bank_gate_control.sv", 37, "hold_count <= hold_count - 5'd1;",
         "hold_count <= ((hold_count != 5'd0) ? hold_count - 5'd1 : hold_count) ^ 5'd4;"),
    ],
    # bank, set aside: the SRAM gate held open in bank 0
    "bank103_sram_gate": [
        ("bank_read.sv", 116, "rd_valid | ref_pending[3]", "(bank_id == 3'd0) ? 1'b1 : (rd_valid | ref_pending[3])"),
    ],
    # checker self tests: the lag search and correlation gates held open, the
    # lag search gate open through the correlation, the bank roots open only
    # in reset, and the bank roots and bank 0's lane gate no longer forced
    # open in reset
    "check_lag_gate_open": [
        ("bank_gate_control.sv", 69, "lag_enable <= lag_wake || gates_open;", "lag_enable <= 1'b1;"),
    ],
    "check_corr_gate_open": [
        ("bank_gate_control.sv", 70, "corr_enable <= corr_wake || gates_open;", "corr_enable <= 1'b1;"),
    ],
    "check_lag_gate_late": [
        ("bank_gate_control.sv", 69, "lag_wake || gates_open;", "lag_wake || gates_open || corr_wake;"),
    ],
    "check_root_late": [
        ("bank_gate_control.sv", 57, "bank_enable[b] <= wake || gates_open;", "bank_enable[b] <= gates_open;"),
    ],
    "check_root_reset": [
        ("bank_gate_control.sv", 57, "bank_enable[b] <= wake || gates_open;", "bank_enable[b] <= wake;"),
    ],
    "check_lane_reset": [
        ("cal_bank.sv", 152, "~rst_q | read_pipe[5]", "(bank_id != 3'd0 & ~rst_q) | read_pipe[5]"),
    ],
    # the count wraps, stops one below its top, stops at half its range, or
    # keeps its value through the core reset
    "abandons_wrap": [
        ("cal_registers.sv", 360, "if (abandon && abandons != 16'hFFFF) begin", "if (abandon) begin"),
    ],
    "abandons_top_bit0": [
        ("cal_registers.sv", 360, "abandons != 16'hFFFF", "abandons != 16'hFFFE"),
    ],
    "abandons_top_bit15": [
        ("cal_registers.sv", 360, "abandons != 16'hFFFF", "abandons != 16'h7FFF"),
    ],
    "abandons_reset_lost": [
        ("cal_registers.sv", 347, "abandons <= '0;", "abandons <= abandons;"),
    ],
    # ABANDON no longer set once the count is at its top
    "abandon_irq_at_top": [
        ("cal_registers.sv", 234, "if (abandon) begin", "if (abandon && abandons != 16'hFFFF) begin"),
    ],
    # the previous revision, a revision of 3, and the revision read in CTRL
    # too
    "revision_1": [
        ("cal_registers.sv", 51, "32'h0000_0020", "32'h0000_0010"),
    ],
    "revision_3": [
        ("cal_registers.sv", 51, "32'h0000_0020", "32'h0000_0030"),
    ],
    "revision_in_ctrl": [
        ("cal_registers.sv", 390, "{32{sel_id}} & ID_REVISION", "{32{sel_id | sel_ctrl}} & ID_REVISION"),
    ],
    # the wait for APPLY left for IDLE when ENABLE clears, as before the mend
    "hold_exit_on_disable": [
        ("cal_controller.sv", 194, "end",
         "end else if (!enable) begin\n          next_state = IDLE;\n        end", "HOLD: begin"),
    ],
    # APPLY_PENDING cleared by a clear of ENABLE in the wait
    "pending_cleared_on_disable": [
        ("cal_controller.sv", 246, "end else if (send) begin",
         "end else if (send || (state == HOLD && !enable)) begin"),
    ],
    # ack lowered by the core reset whatever the request
    "ack_reset_any_request": [
        ("cal_registers.sv", 122, "if (!req_sync) begin", "if (1'b1) begin"),
    ],
    # the answer words cleared by the core reset whatever the request
    "answer_reset_any_request": [
        ("cal_registers.sv", 399, "if (!rst_n && !req_sync) begin", "if (!rst_n) begin"),
    ],
    # bench self test: the bridge refuses an access in core reset only after
    # its request state, a cycle late
    "bridge_refusal_late": [
        ("apb_bridge.sv", 90, "if (start && !ready_sync) begin", "if (1'b0) begin"),
    ],
    # self test of the proofs: bit 12 of cube_lo_i stuck at 0 in lane 0, which
    # reaches the rounded cubic reference
    "selftest_cube_bit12": LANE_PARAMETER + lane_select(0) + [
        ("cal_lane.sv", 270, "25'(cube_lo_i)", "25'(MUTANT ? (cube_lo_i & ~19'sd4096) : cube_lo_i)"),
    ],
}


def apply(name, out):
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    files = {}
    for file, line, old, new, *anchor in MUTANTS[name]:
        lines = files.setdefault(file, (rtl / file).read_text().split("\n"))
        # The line is that of the RTL the mutant was found in. Where the RTL
        # has moved since, the edit goes to the one line that holds the text,
        # or to the first that holds it below the anchor.
        if lines[line - 1].count(old) != 1:
            holding = [number for number, text in enumerate(lines, 1) if old in text]
            if anchor:
                above = [number for number, text in enumerate(lines, 1) if anchor[0] in text]
                if len(above) != 1:
                    raise SystemExit(f"{name}: {file} holds the anchor '{anchor[0]}' on {len(above)} lines")
                holding = [number for number in holding if number > above[0]][:1]
            if len(holding) != 1 or lines[holding[0] - 1].count(old) != 1:
                raise SystemExit(f"{name}: {file} holds '{old}' on {len(holding)} lines, not once on line {line}")
            print(f"{name}: {file}:{line} moved to line {holding[0]}")
            line = holding[0]
        text = lines[line - 1]
        lines[line - 1] = text.replace(old, new)
        print(f"{name}: {file}:{line}\n  - {text.strip()}\n  + {lines[line - 1].strip()}")
    for file, lines in files.items():
        (rtl / file).write_text("\n".join(lines))

    # file lists of the top bench and of the bank unit test, on the copy
    bench = (ROOT / "tb" / "imd3cal_tb.f").read_text().split()
    listed = [str(rtl / pathlib.Path(path).name) if path.startswith("rtl/") else str(ROOT / path) for path in bench]
    (out / "imd3cal_tb.f").write_text("\n".join(listed) + "\n")
    unit = (ROOT / "tests" / "bank" / "files.f").read_text().split()
    listed = []
    for path in unit:
        source = (ROOT / "tests" / "bank" / path).resolve()
        listed.append(str(rtl / source.name) if source.parent == ROOT / "rtl" else str(source))
    (out / "bank_files.f").write_text("\n".join(listed) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    apply(args.name, args.out.resolve())
    return 0


if __name__ == "__main__":
    sys.exit(main())
