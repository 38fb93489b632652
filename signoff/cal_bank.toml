include = "signoff/cal_bank.limits.toml"
design = "designs/cal_bank.json"
patience = 3

[files]
synth = "build/cal_bank/1_synth.v"
def = "build/cal_bank/final.def"
gds = "build/cal_bank/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/cal_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cal_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"

# Port budgets of the partition: the top keeps 60% of the period on each
# crossing, so the bank's own side is held to 40% (specification, Budgets).
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains are stitched after the first global placement, so the
# synthesized netlist has the scan ports but not the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# Rounding a 16-bit part to 12 bits adds 8 and drops four bits, so bits 2:0
# of every observation sample never reach a register. rd_half picks the
# sample half only when the bank has one lane.
[[allow]]
what = "unread_input"
names = ["rd_half", "xb_data[0]", "xb_data[1]", "xb_data[2]", "xb_data[16]", "xb_data[17]", "xb_data[18]", "xb_data[32]", "xb_data[33]", "xb_data[34]", "xb_data[48]", "xb_data[49]", "xb_data[50]"]
reason = "12-bit rounding reads bits 15:3 of each part; rd_half is used with one lane only"
