include = "signoff/imd3cal.limits.toml"
design = "designs/imd3cal.json"
patience = 4

[files]
synth = "build/imd3cal/1_synth.v"
def = "build/imd3cal/3_place.def"

[[mode]]
name = "func"
sdc = ["flow/constraints/imd3cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/imd3cal_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cal_bank"
lef = "build/cal_bank/views/cal_bank.lef"
lib = { slow = "build/cal_bank/views/cal_bank_SS.lib", typical = "build/cal_bank/views/cal_bank_TT.lib", fast = "build/cal_bank/views/cal_bank_FF.lib" }

[power]
workload = "test=workload"

# Scan chains are stitched after the first global placement, so the
# synthesized netlist has the scan ports but not the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
