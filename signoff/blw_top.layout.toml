# Top: modes, macros, scan, crossings and supply of every top layout

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/blw_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/blw_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/blw_top.capture.sdc"]

# Ports without a budget of the specification: the scan ports in
# functional mode and every port in shift and capture, whose constraints
# give each a quarter of its clock's period; resets are bounded by a
# maximum delay in functional mode and shift, and timed on scan_clk in
# capture
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Pair partition, hardened, with its final views
[[macro]]
name = "blw_pair"
lef  = "build/flow/pair/views/blw_pair.lef"
gds  = "build/flow/pair/views/blw_pair.gds"
lib  = { slow = "build/flow/pair/views/blw_pair_slow.lib", typical = "build/flow/pair/views/blw_pair_typ.lib", fast = "build/flow/pair/views/blw_pair_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and chains are stitched by location after global placement; the RTL ties the scan outputs low"

# Clock-domain crossings of functional mode. Shift runs every register on
# scan_clk and only shifts the chains.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "cfg_rst_n", "u_power_ctrl.clock_lost"]
to     = ["u_dsp_reset_sync.*", "u_bridge_reset_sync.*", "u_decoder_reset_sync.*",
          "u_ref_reset_sync.*", "u_pair_reset.u_relock_reset_sync.*"]
reason = "asynchronous resets that release through two-stage reset synchronizers: rst_n into each domain's, rst_n and cfg_rst_n into the decoder's, and the clock-loss flag of ref_clk into the dsp_clk relock synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_ctrl.stop_request", "u_power_ctrl.clock_lost", "u_pair_reset.divider[3]",
          "u_pair_gate_a.awake", "u_pair_gate_b.awake", "u_pair_gate_c.awake", "u_pair_gate_d.awake"]
reason = "single-bit levels into two-stage synchronizers: the stop requests of ref_clk into each gate's dsp_clk synchronizer, the clock-loss flag into its cfg_clk synchronizer, and the dsp_clk toggle and awake states into ref_clk synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.write_gray", "u_cmd_fifo.read_gray"]
reason = "Gray-coded pointers of the command FIFO, one bit changing per push or pop, into two-stage synchronizers of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_exec.response_toggle", "u_response_capture.response_taken"]
reason = "toggle handshake of the responses: the toggle into a two-stage cfg_clk synchronizer and its acknowledge back into a two-stage dsp_clk synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.memory"]
reason = "entries of the command FIFO, read on dsp_clk only once the synchronized Gray write pointer has passed them, and not written again until the read pointer has come back through its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_exec.response_tag", "u_cmd_exec.response_busy", "u_cmd_exec.response_data"]
reason = "response words held on dsp_clk from the toggle until it is acknowledged, and taken on cfg_clk once the toggle has passed its synchronizer"

# Supply: the chip's grid meets the top's TopMetal2 straps at the west and
# east edges, where they end.

# Supply points, written by scripts/power_sources.py from the top's grid
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 26.0], ["TopMetal2", 1.0, 40.0], ["TopMetal2", 3063.8, 40.0],
    ["TopMetal2", 1.0, 100.0], ["TopMetal2", 3063.8, 100.0], ["TopMetal2", 1.0, 160.0],
    ["TopMetal2", 3063.8, 160.0], ["TopMetal2", 1.0, 220.0], ["TopMetal2", 3063.8, 220.0],
    ["TopMetal2", 1.0, 280.0], ["TopMetal2", 3063.8, 280.0], ["TopMetal2", 1.0, 340.0],
    ["TopMetal2", 3063.8, 340.0], ["TopMetal2", 1.0, 400.0], ["TopMetal2", 3063.8, 400.0],
    ["TopMetal2", 1.0, 460.0], ["TopMetal2", 3063.8, 460.0], ["TopMetal2", 1.0, 520.0],
    ["TopMetal2", 3063.8, 520.0], ["TopMetal2", 1.0, 580.0], ["TopMetal2", 3063.8, 580.0],
    ["TopMetal2", 1.0, 640.0], ["TopMetal2", 3063.8, 640.0], ["TopMetal2", 1.0, 700.0],
    ["TopMetal2", 3063.8, 700.0], ["TopMetal2", 1.0, 760.0], ["TopMetal2", 3063.8, 760.0],
    ["TopMetal2", 1.0, 820.0], ["TopMetal2", 3063.8, 820.0], ["TopMetal2", 1.0, 880.0],
    ["TopMetal2", 3063.8, 880.0], ["TopMetal2", 1.0, 940.0], ["TopMetal2", 3063.8, 940.0],
    ["TopMetal2", 1.0, 1000.0], ["TopMetal2", 3063.8, 1000.0], ["TopMetal2", 1.0, 1060.0],
    ["TopMetal2", 3063.8, 1060.0], ["TopMetal2", 1.0, 1120.0], ["TopMetal2", 3063.8, 1120.0],
    ["TopMetal2", 1.0, 1180.0], ["TopMetal2", 3063.8, 1180.0], ["TopMetal2", 1.0, 1240.0],
    ["TopMetal2", 3063.8, 1240.0], ["TopMetal2", 1.0, 1300.0], ["TopMetal2", 3063.8, 1300.0],
    ["TopMetal2", 1.0, 1360.0], ["TopMetal2", 3063.8, 1360.0], ["TopMetal2", 1.0, 1420.0],
    ["TopMetal2", 3063.8, 1420.0], ["TopMetal2", 1.0, 1480.0], ["TopMetal2", 3063.8, 1480.0],
]
sources.VSS = [
    ["TopMetal2", 1.0, 10.0], ["TopMetal2", 3063.8, 10.0], ["TopMetal2", 1.0, 70.0],
    ["TopMetal2", 3063.8, 70.0], ["TopMetal2", 1.0, 130.0], ["TopMetal2", 3063.8, 130.0],
    ["TopMetal2", 1.0, 190.0], ["TopMetal2", 3063.8, 190.0], ["TopMetal2", 1.0, 250.0],
    ["TopMetal2", 3063.8, 250.0], ["TopMetal2", 1.0, 310.0], ["TopMetal2", 3063.8, 310.0],
    ["TopMetal2", 1.0, 370.0], ["TopMetal2", 3063.8, 370.0], ["TopMetal2", 1.0, 430.0],
    ["TopMetal2", 3063.8, 430.0], ["TopMetal2", 1.0, 490.0], ["TopMetal2", 3063.8, 490.0],
    ["TopMetal2", 1.0, 550.0], ["TopMetal2", 3063.8, 550.0], ["TopMetal2", 1.0, 610.0],
    ["TopMetal2", 3063.8, 610.0], ["TopMetal2", 1.0, 670.0], ["TopMetal2", 3063.8, 670.0],
    ["TopMetal2", 1.0, 730.0], ["TopMetal2", 3063.8, 730.0], ["TopMetal2", 1.0, 790.0],
    ["TopMetal2", 3063.8, 790.0], ["TopMetal2", 1.0, 850.0], ["TopMetal2", 3063.8, 850.0],
    ["TopMetal2", 1.0, 910.0], ["TopMetal2", 3063.8, 910.0], ["TopMetal2", 1.0, 970.0],
    ["TopMetal2", 3063.8, 970.0], ["TopMetal2", 1.0, 1030.0], ["TopMetal2", 3063.8, 1030.0],
    ["TopMetal2", 1.0, 1090.0], ["TopMetal2", 3063.8, 1090.0], ["TopMetal2", 1.0, 1150.0],
    ["TopMetal2", 3063.8, 1150.0], ["TopMetal2", 1.0, 1210.0], ["TopMetal2", 3063.8, 1210.0],
    ["TopMetal2", 1.0, 1270.0], ["TopMetal2", 3063.8, 1270.0], ["TopMetal2", 1.0, 1330.0],
    ["TopMetal2", 3063.8, 1330.0], ["TopMetal2", 1.0, 1390.0], ["TopMetal2", 3063.8, 1390.0],
    ["TopMetal2", 1.0, 1450.0], ["TopMetal2", 3063.8, 1450.0], ["TopMetal2", 1.0, 1510.0],
    ["TopMetal2", 3063.8, 1510.0],
]
