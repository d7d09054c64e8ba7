# ==========================================================================
# blw_pair.func.sdc : pair partition, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock pclk
# --------------------------------------------------------------------------
# The gated dsp_clk from the top. Setup uncertainty is 3% of the period.
create_clock -name pclk -period 8.0 [get_ports pclk]
set_clock_uncertainty -setup 0.24 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode: the reset bypass of scan mode is off.
set_case_analysis 0 [get_ports scan_mode]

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
set inputs  [all_inputs]
set data_in [all_inputs -no_clocks]
set outputs [all_outputs]

# The block's timing views are written without drivers, since the top's
# own cells drive its pins there.
if {![info exists ::blw_block_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.010 $outputs

# The top times its spine wires from these pins, so their slew is held to
# that of a buffer on a short wire.
set_max_transition 0.75 $outputs

# --------------------------------------------------------------------------
# Ports on pclk
# --------------------------------------------------------------------------
# Every port is registered inside the partition. Of the 8.0 ns period the
# partition keeps 2.5 ns from an input pin to its first register and 2.0 ns
# from its last register to an output pin, and the top takes the rest:
#   input delay  = 8.0 - 2.5 = 5.5 ns
#   output delay = 8.0 - 2.0 = 6.0 ns
# rst_n is launched by a dsp_clk register in the top's spine, synchronous
# to pclk, and is timed as data here, so that its recovery and removal
# close in one period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pclk]

set_input_delay  {*}$outside -max 5.5 $data_in
set_input_delay  {*}$outside -min 0.0 $data_in
set_output_delay {*}$outside -max 6.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The layout flow frees scan_en (see Mode), which would time it as a
# functional input. It changes only between shift and capture, on the
# 40 ns scan_clk of shift mode, whose split of the period leaves it
# 12.5 ns inside the partition. The flow gives its paths two pclk cycles
# for setup (10.5 ns inside) and keeps hold at the first edge. A lower
# maximum input delay would not serve, since the timer takes a minimum
# above the maximum down to it. Sign-off holds scan_en constant in both
# modes and reads neither line.
if {[info exists ::blw_scan_en_free] && $::blw_scan_en_free} {
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold 1 -from [get_ports scan_en]
}
