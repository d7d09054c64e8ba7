# ==========================================================================
# blw_top_common.layout.toml : what both tops' sign-offs share
# ==========================================================================
# blw_top and the derivative blw_top_2x2 are the same RTL, constraints and
# partition in two layouts, so their modes, port budgets of scan and
# resets, partition views, inserted scan, crossings and planted faults are
# here, and each top's supply points are in a file of its own
# (signoff/blw_top.supply.toml, signoff/blw_top_2x2.supply.toml), since an
# included file can't be overridden.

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
from   = ["cfg_rst_n"]
to     = ["u_decoder_reset_sync.*"]
reason = "cfg_rst_n into the decoder's reset synchronizer, which asserts the decoder's reset at once and releases it at the second cfg_clk edge. The decoder's registers are therefore cleared between edges, and no register that only rst_n resets takes its next value from them unguarded: the command staging pushes a capture only while the synchronized decoder reset has stayed inactive for three cycles, and the tag register loads one more than each pushed tag"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "u_power_ctrl.clock_lost"]
to     = ["u_dsp_reset_sync.*", "u_bridge_reset_sync.*", "u_decoder_reset_sync.*",
          "u_ref_reset_sync.*", "u_pair_reset.u_relock_reset_sync.*"]
reason = "asynchronous resets that release through two-stage reset synchronizers: rst_n into each domain's and the decoder's, and the clock-loss flag of ref_clk into the dsp_clk relock synchronizer"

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

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# Each patch takes out the fix of one row of the design review, and the
# run named is the one that the row gives as its cover. Both tops run
# them, since both are the same RTL.

[[fault]]
name  = "r1_collision_read"
patch = "tests/faults/r1_collision_read.patch"
fails = "bench:run/test=collide"

[[fault]]
name  = "r1_collision_forward"
patch = "tests/faults/r1_collision_forward.patch"
fails = "bench:run/test=collide"

[[fault]]
name  = "r2_stopped_request"
patch = "tests/faults/r2_stopped_request.patch"
fails = "bench:run/test=table"

[[fault]]
name  = "r2_stop_wait"
patch = "tests/faults/r2_stop_wait.patch"
fails = "bench:run/test=stopwake,ref_ns=40.3"

[[fault]]
name  = "r5_relock_count"
patch = "tests/faults/r5_relock_count.patch"
fails = "bench:run/test=clockloss"

[[fault]]
name  = "r6_bridge_reset"
patch = "tests/faults/r6_bridge_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "r7_valid_mask"
patch = "tests/faults/r7_valid_mask.patch"
fails = "bench:run/test=stopwake,ref_ns=40.3"

[[fault]]
name  = "r7_decision_hold"
patch = "tests/faults/r7_decision_hold.patch"
fails = "bench:run/test=stopwake,ref_ns=40.3"

[[fault]]
name  = "r8_table_clear"
patch = "tests/faults/r8_table_clear.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "r9_align_depth"
patch = "tests/faults/r9_align_depth.patch"
fails = "bench:run/test=converge"

[[fault]]
name  = "s1_staged_push"
patch = "tests/faults/s1_staged_push.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "s2_clear_service"
patch = "tests/faults/s2_clear_service.patch"
fails = "bench:run/test=table"

[[fault]]
name  = "s3_reset_abort"
patch = "tests/faults/s3_reset_abort.patch"
fails = "bench:run/test=clockloss"

[[fault]]
name  = "s4_gain_step"
patch = "tests/faults/s4_gain_step.patch"
fails = "bench:run/test=converge"

[[fault]]
name  = "eco_clear_wins"
patch = "tests/faults/eco_clear_wins.patch"
fails = "bench:run/test=status"

[[fault]]
name  = "eco_scan_flag"
patch = "tests/faults/eco_scan_flag.patch"
fails = "bench:run/test=scan"

# Self-test controller of release 1.8: a compare bit of copy U held at its
# expected value, and element 3 of March C- skipped. The first misses the
# stuck bit 12 of copy U that the monitor run plants, and the second ends
# every run early with both copies failing.
[[fault]]
name  = "mbist_compare_bit"
patch = "tests/faults/mbist_compare_bit.patch"
fails = "bench:run/test=monitor"

[[fault]]
name  = "mbist_element_skip"
patch = "tests/faults/mbist_element_skip.patch"
fails = "bench:run/test=table"

# The self-test started during the clear cannot be made through the top,
# and the torn tag count cannot be seen without delays, so these two are
# caught by the project's own checks of rows X1 and X2.
[[fault]]
name    = "x1_clear_port_b"
patch   = "tests/cases/pair_mbist_clear.patch"
command = "make pair-mbist-check"
says    = "sts_mbist_fail is 3"

[[fault]]
name    = "x2_tag_begin_count"
patch   = "tests/cases/tag_tear_begin_count.patch"
command = "make tag-tear-check"
says    = "taken as unknown"
