include = "signoff/cal_bank.limits.toml"
design = "designs/cal_bank.json"
patience = 3

[files]
synth = "build/cal_bank/1_synth.v"
def = "build/cal_bank/3_place.def"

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
