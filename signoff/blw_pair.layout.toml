# Pair partition: layout, modes, macros and scan

[files]
synth = "build/flow/pair/synth/blw_pair.v"
def   = "build/flow/pair/route/route.def"
gds   = "build/flow/pair/gds/blw_pair.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/blw_pair.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/blw_pair.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/blw_pair.capture.sdc"]

# Port budgets: the partition keeps 2.5 ns from an input pin to its first
# register and 2.0 ns from its last register to an output pin, and shift
# and capture keep the same shares of their 40 ns period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 27.5]
output_ns = [0.0, 30.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

# Table copies C and U
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/blw_sram_faults_pkg.sv", "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out", "scan_en"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement; the RTL ties scan_out low"
