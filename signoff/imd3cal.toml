include = "signoff/imd3cal.limits.toml"
design = "designs/imd3cal.json"
patience = 4

[files]
synth = "build/imd3cal/1_synth.v"
def = "build/imd3cal/final.def"
gds = "build/imd3cal/final.gds"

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
gds = "build/cal_bank/final.gds"
lib = { slow = "build/cal_bank/views/cal_bank_SS.lib", typical = "build/cal_bank/views/cal_bank_TT.lib", fast = "build/cal_bank/views/cal_bank_FF.lib" }

[power]
workload = "test=workload"
# Each bank draws the power of its own run on the release 1.3 bank (bank
# final.def 924059d45636, power_mw of its power check at commit 998fbc2), so
# that the top's drop counts the banks whether or not the bank's run has
# been made in the same build.
macro_mw.cal_bank = 14.2630
# Bump feed points, written by flow/imd3cal/bumps.py from the top's M9 grid
sources.VDD = [
    ["M9", 16.5, 4.5], ["M9", 16.5, 8.5], ["M9", 16.5, 12.5], ["M9", 16.5, 16.5], ["M9", 16.5, 20.5],
    ["M9", 66.5, 4.5], ["M9", 66.5, 8.5], ["M9", 66.5, 12.5], ["M9", 66.5, 16.5], ["M9", 66.5, 20.5],
    ["M9", 116.5, 4.5], ["M9", 116.5, 8.5], ["M9", 116.5, 12.5], ["M9", 116.5, 16.5], ["M9", 116.5, 20.5],
    ["M9", 166.5, 4.5], ["M9", 166.5, 8.5], ["M9", 166.5, 12.5], ["M9", 166.5, 16.5], ["M9", 166.5, 20.5],
    ["M9", 216.5, 4.5], ["M9", 216.5, 8.5], ["M9", 216.5, 12.5], ["M9", 216.5, 16.5], ["M9", 216.5, 20.5],
    ["M9", 266.5, 4.5], ["M9", 266.5, 8.5], ["M9", 266.5, 12.5], ["M9", 266.5, 16.5], ["M9", 266.5, 20.5],
    ["M9", 316.5, 4.5], ["M9", 316.5, 8.5], ["M9", 316.5, 12.5], ["M9", 316.5, 16.5], ["M9", 316.5, 20.5],
    ["M9", 366.5, 4.5], ["M9", 366.5, 8.5], ["M9", 366.5, 12.5], ["M9", 366.5, 16.5], ["M9", 366.5, 20.5],
    ["M9", 16.5, 54.5], ["M9", 16.5, 58.5], ["M9", 16.5, 62.5], ["M9", 16.5, 66.5], ["M9", 16.5, 70.5],
    ["M9", 66.5, 54.5], ["M9", 66.5, 58.5], ["M9", 66.5, 62.5], ["M9", 66.5, 66.5], ["M9", 66.5, 70.5],
    ["M9", 116.5, 54.5], ["M9", 116.5, 58.5], ["M9", 116.5, 62.5], ["M9", 116.5, 66.5], ["M9", 116.5, 70.5],
    ["M9", 166.5, 54.5], ["M9", 166.5, 58.5], ["M9", 166.5, 62.5], ["M9", 166.5, 66.5], ["M9", 166.5, 70.5],
    ["M9", 216.5, 54.5], ["M9", 216.5, 58.5], ["M9", 216.5, 62.5], ["M9", 216.5, 66.5], ["M9", 216.5, 70.5],
    ["M9", 266.5, 54.5], ["M9", 266.5, 58.5], ["M9", 266.5, 62.5], ["M9", 266.5, 66.5], ["M9", 266.5, 70.5],
    ["M9", 316.5, 54.5], ["M9", 316.5, 58.5], ["M9", 316.5, 62.5], ["M9", 316.5, 66.5], ["M9", 316.5, 70.5],
    ["M9", 366.5, 54.5], ["M9", 366.5, 58.5], ["M9", 366.5, 62.5], ["M9", 366.5, 66.5], ["M9", 366.5, 70.5],
    ["M9", 16.5, 104.5], ["M9", 16.5, 108.5], ["M9", 16.5, 112.5], ["M9", 16.5, 116.5], ["M9", 16.5, 120.5],
    ["M9", 66.5, 104.5], ["M9", 66.5, 108.5], ["M9", 66.5, 112.5], ["M9", 66.5, 116.5], ["M9", 66.5, 120.5],
    ["M9", 116.5, 104.5], ["M9", 116.5, 108.5], ["M9", 116.5, 112.5], ["M9", 116.5, 116.5], ["M9", 116.5, 120.5],
    ["M9", 166.5, 104.5], ["M9", 166.5, 108.5], ["M9", 166.5, 112.5], ["M9", 166.5, 116.5], ["M9", 166.5, 120.5],
    ["M9", 216.5, 104.5], ["M9", 216.5, 108.5], ["M9", 216.5, 112.5], ["M9", 216.5, 116.5], ["M9", 216.5, 120.5],
    ["M9", 266.5, 104.5], ["M9", 266.5, 108.5], ["M9", 266.5, 112.5], ["M9", 266.5, 116.5], ["M9", 266.5, 120.5],
    ["M9", 316.5, 104.5], ["M9", 316.5, 108.5], ["M9", 316.5, 112.5], ["M9", 316.5, 116.5], ["M9", 316.5, 120.5],
    ["M9", 366.5, 104.5], ["M9", 366.5, 108.5], ["M9", 366.5, 112.5], ["M9", 366.5, 116.5], ["M9", 366.5, 120.5],
    ["M9", 16.5, 154.5], ["M9", 16.5, 158.5], ["M9", 16.5, 162.5], ["M9", 16.5, 166.5], ["M9", 16.5, 170.5],
    ["M9", 66.5, 154.5], ["M9", 66.5, 158.5], ["M9", 66.5, 162.5], ["M9", 66.5, 166.5], ["M9", 66.5, 170.5],
    ["M9", 116.5, 154.5], ["M9", 116.5, 158.5], ["M9", 116.5, 162.5], ["M9", 116.5, 166.5], ["M9", 116.5, 170.5],
    ["M9", 166.5, 154.5], ["M9", 166.5, 158.5], ["M9", 166.5, 162.5], ["M9", 166.5, 166.5], ["M9", 166.5, 170.5],
    ["M9", 216.5, 154.5], ["M9", 216.5, 158.5], ["M9", 216.5, 162.5], ["M9", 216.5, 166.5], ["M9", 216.5, 170.5],
    ["M9", 266.5, 154.5], ["M9", 266.5, 158.5], ["M9", 266.5, 162.5], ["M9", 266.5, 166.5], ["M9", 266.5, 170.5],
    ["M9", 316.5, 154.5], ["M9", 316.5, 158.5], ["M9", 316.5, 162.5], ["M9", 316.5, 166.5], ["M9", 316.5, 170.5],
    ["M9", 366.5, 154.5], ["M9", 366.5, 158.5], ["M9", 366.5, 162.5], ["M9", 366.5, 166.5], ["M9", 366.5, 170.5],
    ["M9", 16.5, 204.5], ["M9", 16.5, 208.5], ["M9", 16.5, 212.5], ["M9", 16.5, 216.5], ["M9", 16.5, 220.5],
    ["M9", 66.5, 204.5], ["M9", 66.5, 208.5], ["M9", 66.5, 212.5], ["M9", 66.5, 216.5], ["M9", 66.5, 220.5],
    ["M9", 116.5, 204.5], ["M9", 116.5, 208.5], ["M9", 116.5, 212.5], ["M9", 116.5, 216.5], ["M9", 116.5, 220.5],
    ["M9", 166.5, 204.5], ["M9", 166.5, 208.5], ["M9", 166.5, 212.5], ["M9", 166.5, 216.5], ["M9", 166.5, 220.5],
    ["M9", 216.5, 204.5], ["M9", 216.5, 208.5], ["M9", 216.5, 212.5], ["M9", 216.5, 216.5], ["M9", 216.5, 220.5],
    ["M9", 266.5, 204.5], ["M9", 266.5, 208.5], ["M9", 266.5, 212.5], ["M9", 266.5, 216.5], ["M9", 266.5, 220.5],
    ["M9", 316.5, 204.5], ["M9", 316.5, 208.5], ["M9", 316.5, 212.5], ["M9", 316.5, 216.5], ["M9", 316.5, 220.5],
    ["M9", 366.5, 204.5], ["M9", 366.5, 208.5], ["M9", 366.5, 212.5], ["M9", 366.5, 216.5], ["M9", 366.5, 220.5],
    ["M9", 16.5, 254.5], ["M9", 16.5, 258.5], ["M9", 16.5, 262.5], ["M9", 16.5, 266.5], ["M9", 16.5, 270.5],
    ["M9", 66.5, 254.5], ["M9", 66.5, 258.5], ["M9", 66.5, 262.5], ["M9", 66.5, 266.5], ["M9", 66.5, 270.5],
    ["M9", 116.5, 254.5], ["M9", 116.5, 258.5], ["M9", 116.5, 262.5], ["M9", 116.5, 266.5], ["M9", 116.5, 270.5],
    ["M9", 166.5, 254.5], ["M9", 166.5, 258.5], ["M9", 166.5, 262.5], ["M9", 166.5, 266.5], ["M9", 166.5, 270.5],
    ["M9", 216.5, 254.5], ["M9", 216.5, 258.5], ["M9", 216.5, 262.5], ["M9", 216.5, 266.5], ["M9", 216.5, 270.5],
    ["M9", 266.5, 254.5], ["M9", 266.5, 258.5], ["M9", 266.5, 262.5], ["M9", 266.5, 266.5], ["M9", 266.5, 270.5],
    ["M9", 316.5, 254.5], ["M9", 316.5, 258.5], ["M9", 316.5, 262.5], ["M9", 316.5, 266.5], ["M9", 316.5, 270.5],
    ["M9", 366.5, 254.5], ["M9", 366.5, 258.5], ["M9", 366.5, 262.5], ["M9", 366.5, 266.5], ["M9", 366.5, 270.5],
]
sources.VSS = [
    ["M9", 54, 29.5], ["M9", 54, 33.5], ["M9", 54, 37.5], ["M9", 54, 41.5], ["M9", 54, 45.5],
    ["M9", 104, 29.5], ["M9", 104, 33.5], ["M9", 104, 37.5], ["M9", 104, 41.5], ["M9", 104, 45.5],
    ["M9", 154, 29.5], ["M9", 154, 33.5], ["M9", 154, 37.5], ["M9", 154, 41.5], ["M9", 154, 45.5],
    ["M9", 204, 29.5], ["M9", 204, 33.5], ["M9", 204, 37.5], ["M9", 204, 41.5], ["M9", 204, 45.5],
    ["M9", 254, 29.5], ["M9", 254, 33.5], ["M9", 254, 37.5], ["M9", 254, 41.5], ["M9", 254, 45.5],
    ["M9", 304, 29.5], ["M9", 304, 33.5], ["M9", 304, 37.5], ["M9", 304, 41.5], ["M9", 304, 45.5],
    ["M9", 354, 29.5], ["M9", 354, 33.5], ["M9", 354, 37.5], ["M9", 354, 41.5], ["M9", 354, 45.5],
    ["M9", 404, 29.5], ["M9", 404, 33.5], ["M9", 404, 37.5], ["M9", 404, 41.5], ["M9", 404, 45.5],
    ["M9", 54, 79.5], ["M9", 54, 83.5], ["M9", 54, 87.5], ["M9", 54, 91.5], ["M9", 54, 95.5],
    ["M9", 104, 79.5], ["M9", 104, 83.5], ["M9", 104, 87.5], ["M9", 104, 91.5], ["M9", 104, 95.5],
    ["M9", 154, 79.5], ["M9", 154, 83.5], ["M9", 154, 87.5], ["M9", 154, 91.5], ["M9", 154, 95.5],
    ["M9", 204, 79.5], ["M9", 204, 83.5], ["M9", 204, 87.5], ["M9", 204, 91.5], ["M9", 204, 95.5],
    ["M9", 254, 79.5], ["M9", 254, 83.5], ["M9", 254, 87.5], ["M9", 254, 91.5], ["M9", 254, 95.5],
    ["M9", 304, 79.5], ["M9", 304, 83.5], ["M9", 304, 87.5], ["M9", 304, 91.5], ["M9", 304, 95.5],
    ["M9", 354, 79.5], ["M9", 354, 83.5], ["M9", 354, 87.5], ["M9", 354, 91.5], ["M9", 354, 95.5],
    ["M9", 404, 79.5], ["M9", 404, 83.5], ["M9", 404, 87.5], ["M9", 404, 91.5], ["M9", 404, 95.5],
    ["M9", 54, 129.5], ["M9", 54, 133.5], ["M9", 54, 137.5], ["M9", 54, 141.5], ["M9", 54, 145.5],
    ["M9", 104, 129.5], ["M9", 104, 133.5], ["M9", 104, 137.5], ["M9", 104, 141.5], ["M9", 104, 145.5],
    ["M9", 154, 129.5], ["M9", 154, 133.5], ["M9", 154, 137.5], ["M9", 154, 141.5], ["M9", 154, 145.5],
    ["M9", 204, 129.5], ["M9", 204, 133.5], ["M9", 204, 137.5], ["M9", 204, 141.5], ["M9", 204, 145.5],
    ["M9", 254, 129.5], ["M9", 254, 133.5], ["M9", 254, 137.5], ["M9", 254, 141.5], ["M9", 254, 145.5],
    ["M9", 304, 129.5], ["M9", 304, 133.5], ["M9", 304, 137.5], ["M9", 304, 141.5], ["M9", 304, 145.5],
    ["M9", 354, 129.5], ["M9", 354, 133.5], ["M9", 354, 137.5], ["M9", 354, 141.5], ["M9", 354, 145.5],
    ["M9", 404, 129.5], ["M9", 404, 133.5], ["M9", 404, 137.5], ["M9", 404, 141.5], ["M9", 404, 145.5],
    ["M9", 54, 179.5], ["M9", 54, 183.5], ["M9", 54, 187.5], ["M9", 54, 191.5], ["M9", 54, 195.5],
    ["M9", 104, 179.5], ["M9", 104, 183.5], ["M9", 104, 187.5], ["M9", 104, 191.5], ["M9", 104, 195.5],
    ["M9", 154, 179.5], ["M9", 154, 183.5], ["M9", 154, 187.5], ["M9", 154, 191.5], ["M9", 154, 195.5],
    ["M9", 204, 179.5], ["M9", 204, 183.5], ["M9", 204, 187.5], ["M9", 204, 191.5], ["M9", 204, 195.5],
    ["M9", 254, 179.5], ["M9", 254, 183.5], ["M9", 254, 187.5], ["M9", 254, 191.5], ["M9", 254, 195.5],
    ["M9", 304, 179.5], ["M9", 304, 183.5], ["M9", 304, 187.5], ["M9", 304, 191.5], ["M9", 304, 195.5],
    ["M9", 354, 179.5], ["M9", 354, 183.5], ["M9", 354, 187.5], ["M9", 354, 191.5], ["M9", 354, 195.5],
    ["M9", 404, 179.5], ["M9", 404, 183.5], ["M9", 404, 187.5], ["M9", 404, 191.5], ["M9", 404, 195.5],
    ["M9", 54, 229.5], ["M9", 54, 233.5], ["M9", 54, 237.5], ["M9", 54, 241.5], ["M9", 54, 245.5],
    ["M9", 104, 229.5], ["M9", 104, 233.5], ["M9", 104, 237.5], ["M9", 104, 241.5], ["M9", 104, 245.5],
    ["M9", 154, 229.5], ["M9", 154, 233.5], ["M9", 154, 237.5], ["M9", 154, 241.5], ["M9", 154, 245.5],
    ["M9", 204, 229.5], ["M9", 204, 233.5], ["M9", 204, 237.5], ["M9", 204, 241.5], ["M9", 204, 245.5],
    ["M9", 254, 229.5], ["M9", 254, 233.5], ["M9", 254, 237.5], ["M9", 254, 241.5], ["M9", 254, 245.5],
    ["M9", 304, 229.5], ["M9", 304, 233.5], ["M9", 304, 237.5], ["M9", 304, 241.5], ["M9", 304, 245.5],
    ["M9", 354, 229.5], ["M9", 354, 233.5], ["M9", 354, 237.5], ["M9", 354, 241.5], ["M9", 354, 245.5],
    ["M9", 404, 229.5], ["M9", 404, 233.5], ["M9", 404, 237.5], ["M9", 404, 241.5], ["M9", 404, 245.5],
]

# Scan chains are stitched after the first global placement, so the
# synthesized netlist has the scan ports but not the chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# The interface ignores the byte offset and the protection bits, and the
# bridge starts a transfer on apb_psel alone, so these pins reach no register.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "APB byte offset and protection are ignored, and a transfer starts on apb_psel alone (interface, APB)"

# Clock-domain crossings between the APB bridge (pclk) and the registers (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_registers.ack", "u_registers.irq_level", "u_reset_control.core_ready"]
reason = "request and acknowledge of the four-phase handshake, the interrupt level and the core-ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.u_sync.stage1"]
reason = "asynchronous APB reset pin into its synchronizer"

# In functional mode the tester holds the scan inputs, and inside the first
# bank they reach only scan flops' SI pins, which scan_en at 0 deselects.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_bank0.scan_in"]
reason = "scan inputs held still in functional mode; in the bank they reach only the SI pins of scan flops, deselected by scan_en = 0"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_apb_bridge.req_strb", "u_apb_bridge.req_addr"]
to = ["u_registers.write", "u_registers.wdata", "u_registers.strb", "u_registers.addr"]
reason = "access words held by the bridge from before the request rises until the acknowledge returns, or until the bridge refuses the access while the core is in reset and takes no word; taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.ack_err", "u_registers.ack_rdata"]
to = ["u_apb_bridge.apb_pslverr", "u_apb_bridge.apb_prdata"]
reason = "answer written in the clk cycle that raises the acknowledge and held until the request falls, through the core reset too; taken on the synchronized acknowledge"
