# ==========================================================================
# blw_top.func.sdc : top, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
create_clock -name dsp_clk -period 8.0  [get_ports dsp_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]

# Each pair's clock is dsp_clk through its own clock gate.
foreach pair {a b c d} {
    create_generated_clock -name pclk_$pair -source [get_ports dsp_clk] -divide_by 1 \
        [get_pins u_clock_gate_$pair.u_cell/GCLK]
}

set_clock_uncertainty -setup 0.24 [get_clocks {dsp_clk pclk_*}]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -setup 1.20 [get_clocks ref_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode: the clock muxes take the functional clocks and the
# reset muxes the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

# The scan clock is held low outside scan.
set_case_analysis 0 [get_ports scan_clk]

# Functional mode: scan shift is off. The layout flow sets
# ::blw_scan_en_free, so that the shift paths it stitches also get hold
# repair, and sign-off reads this file without it.
if {![info exists ::blw_scan_en_free] || !$::blw_scan_en_free} {
    # Shift enable held low in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set outputs [all_outputs]

# The block's timing views are written without drivers.
if {![info exists ::blw_block_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 $outputs

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Samples and transmit symbols, west edge, dsp_clk
# --------------------------------------------------------------------------
set dsp_outside [at_mean_arrival dsp_clk]

set_input_delay {*}$dsp_outside -max 3.6 [get_ports {rx_sample[*] rx_valid}]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports {rx_sample[*] rx_valid}]
set_input_delay {*}$dsp_outside -max 4.4 [get_ports {tx_symbol[*]}]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports {tx_symbol[*]}]

# --------------------------------------------------------------------------
# Decisions and restored samples, east edge, dsp_clk
# --------------------------------------------------------------------------
set_input_delay  {*}$dsp_outside -max 4.0 [get_ports {dec_symbol[*] dec_valid}]
set_input_delay  {*}$dsp_outside -min 0.0 [get_ports {dec_symbol[*] dec_valid}]
set_output_delay {*}$dsp_outside -max 2.8 [get_ports {out_sample[*] out_valid[*]}]
set_output_delay {*}$dsp_outside -min 0.0 [get_ports {out_sample[*] out_valid[*]}]

# --------------------------------------------------------------------------
# Configuration stream, north edge, cfg_clk
# --------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$cfg_outside -max 9.0 [get_ports cfg_in_*]
set_input_delay  {*}$cfg_outside -min 0.0 [get_ports cfg_in_*]
set_output_delay {*}$cfg_outside -max 9.0 [get_ports cfg_out_*]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports cfg_out_*]

# --------------------------------------------------------------------------
# Stop and wake, north edge, ref_clk
# --------------------------------------------------------------------------
set ref_outside [at_mean_arrival ref_clk]

set_input_delay  {*}$ref_outside -max 18.0 [get_ports {pwr_stop[*] pwr_lpi}]
set_input_delay  {*}$ref_outside -min 0.0  [get_ports {pwr_stop[*] pwr_lpi}]
set_output_delay {*}$ref_outside -max 18.0 [get_ports {pwr_awake[*]}]
set_output_delay {*}$ref_outside -min 0.0  [get_ports {pwr_awake[*]}]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
# Outside shift the chain ends still load and drive flops, so each is
# timed on the clock of its chain with a quarter of the period outside:
# chains 0 and 1 dsp_clk, 2 cfg_clk, 3 ref_clk, 4x+4 to 4x+7 pair x.
set chain_clocks {
    dsp_clk 2.0  dsp_clk 2.0  cfg_clk 5.0  ref_clk 10.0
    pclk_a  2.0  pclk_a  2.0  pclk_a  2.0  pclk_a  2.0
    pclk_b  2.0  pclk_b  2.0  pclk_b  2.0  pclk_b  2.0
    pclk_c  2.0  pclk_c  2.0  pclk_c  2.0  pclk_c  2.0
    pclk_d  2.0  pclk_d  2.0  pclk_d  2.0  pclk_d  2.0
}
set chain 0
foreach {clock quarter} $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0      [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0      [get_ports "scan_out\[$chain\]"]
    incr chain
}

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
# rst_n and cfg_rst_n assert at any time and release through each domain's
# synchronizer, so no clock times them. A zero delay on dsp_clk only
# starts their paths at the pins. Their wires to the synchronizers and
# reset registers are bounded by one dsp_clk period, and hold does not
# apply.
set_input_delay 0.0 -clock dsp_clk [get_ports {rst_n cfg_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------
# cfg_clk to dsp_clk: the command FIFO's Gray write pointer and entries,
# read behind a two-stage synchronizer. Bounded by one dsp_clk period so
# that a pointer's bits arrive within one destination cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks dsp_clk]

# dsp_clk to cfg_clk: the FIFO's Gray read pointer and the response toggle
# with its held tag and data, behind two-stage synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks cfg_clk]

# ref_clk to dsp_clk: the stop requests into their synchronizers, and the
# clock-loss flag into the relock synchronizer's asynchronous reset.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks dsp_clk]

# dsp_clk to ref_clk: the clock-loss toggle and the awake state, behind
# two-stage synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks ref_clk]

# ref_clk to cfg_clk: the clock-loss flag into its cfg_clk synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks cfg_clk]
