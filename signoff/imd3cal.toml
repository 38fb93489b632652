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
