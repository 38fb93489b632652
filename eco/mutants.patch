--- a/tests/bench/mutants.py
+++ b/tests/bench/mutants.py
@@ -13,7 +13,7 @@ import time
 ROOT = pathlib.Path(__file__).resolve().parents[2]
 RUNS = ["workload", "lag_sweep_apply", "core_reset_traffic", "core_reset_pulse", "apb_reset_traffic",
         "capture_abandon", "segments_fullscale_saturation", "abort_enable", "apb_registers_irq",
-        "phase_convergence", "model_case_replay", "scan_shift"]
+        "phase_convergence", "model_case_replay", "scan_shift", "abandon_saturation"]
 CHECKERS = ["tb/gated_clock_check.sv"]
 
 # each rule turns one match on a line into its faulty form
--- a/tests/mutants/apply.py
+++ b/tests/mutants/apply.py
@@ -121,6 +121,40 @@ MUTANTS = {
     "check_lane_reset": [
         ("cal_bank.sv", 152, "~rst_q | read_pipe[5]", "(bank_id != 3'd0 & ~rst_q) | read_pipe[5]"),
     ],
+    # release 1.4: the count wraps as in release 1.3, stops one below its top,
+    # stops at half its range, or keeps its value through the core reset
+    "eco_abandons_wrap": [
+        ("cal_registers.sv", 356, "if (abandon && abandons != 16'hFFFF) begin", "if (abandon) begin"),
+    ],
+    "eco_abandons_top_bit0": [
+        ("cal_registers.sv", 356, "abandons != 16'hFFFF", "abandons != 16'hFFFE"),
+    ],
+    "eco_abandons_top_bit15": [
+        ("cal_registers.sv", 356, "abandons != 16'hFFFF", "abandons != 16'h7FFF"),
+    ],
+    "eco_abandons_reset_lost": [
+        ("cal_registers.sv", 343, "abandons <= '0;", "abandons <= abandons;"),
+    ],
+    # release 1.4: ABANDON no longer set once the count is at its top
+    "eco_abandon_irq_at_top": [
+        ("cal_registers.sv", 230, "if (abandon) begin", "if (abandon && abandons != 16'hFFFF) begin"),
+    ],
+    # release 1.4: the revision of release 1.3, a revision of 3, and the
+    # revision read in CTRL too
+    "eco_revision_1": [
+        ("cal_registers.sv", 51, "32'h0000_0020", "32'h0000_0010"),
+    ],
+    "eco_revision_3": [
+        ("cal_registers.sv", 51, "32'h0000_0020", "32'h0000_0030"),
+    ],
+    "eco_revision_in_ctrl": [
+        ("cal_registers.sv", 386, "{32{sel_id}} & ID_REVISION", "{32{sel_id | sel_ctrl}} & ID_REVISION"),
+    ],
+    # bench self test: the bridge refuses an access in core reset only after
+    # its request state, a cycle late
+    "eco_bridge_refusal_late": [
+        ("apb_bridge.sv", 90, "if (start && !ready_sync) begin", "if (1'b0) begin"),
+    ],
     # self test of the proofs: bit 12 of cube_lo_i stuck at 0 in lane 0, which
     # reaches the rounded cubic reference
     "selftest_cube_bit12": LANE_PARAMETER + lane_select(0) + [
--- a/tests/mutants/kills.py
+++ b/tests/mutants/kills.py
@@ -13,7 +13,7 @@ import apply
 ROOT = pathlib.Path(__file__).resolve().parents[2]
 RUNS = ["workload", "lag_sweep_apply", "core_reset_traffic", "core_reset_pulse", "apb_reset_traffic",
         "capture_abandon", "segments_fullscale_saturation", "abort_enable", "apb_registers_irq",
-        "phase_convergence", "model_case_replay", "scan_shift"]
+        "phase_convergence", "model_case_replay", "scan_shift", "abandon_saturation"]
 BANK_CASES = ["2-3-37", "2-0-13", "2-5-0", "2-1-63", "2-2-6", "2-4-23"]
 
 # mutant: the run that must fail, and a part of its first mismatch
@@ -29,6 +29,15 @@ BENCH = {
     "check_root_late": ("workload", "root gate closed at a word on its pins"),
     "check_root_reset": ("workload", "root gate closed in reset"),
     "check_lane_reset": ("workload", "u_bank0.u_bank_gate_window: inner gates not forced open"),
+    "eco_abandons_wrap": ("abandon_saturation", "read of ABANDONS"),
+    "eco_abandons_top_bit0": ("abandon_saturation", "read of ABANDONS"),
+    "eco_abandons_top_bit15": ("abandon_saturation", "read of ABANDONS"),
+    "eco_abandons_reset_lost": ("abandon_saturation", "first ABANDONS read after the core reset gave 0000ffff"),
+    "eco_abandon_irq_at_top": ("abandon_saturation", "irq 0, expected 1"),
+    "eco_revision_1": ("workload", "ID read 1d3c0216"),
+    "eco_revision_3": ("workload", "ID read 1d3c0236"),
+    "eco_revision_in_ctrl": ("abandon_saturation", "read of CTRL"),
+    "eco_bridge_refusal_late": ("abandon_saturation", "refused 1 after 4 pclk cycles, expected at once in 3"),
 }
 
 BANK = {
