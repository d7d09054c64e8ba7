# ==========================================================================
# blw_top.shift.sdc : top, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock scan_clk
# --------------------------------------------------------------------------
# In scan mode the clock muxes put scan_clk at the root of every domain,
# and the clock gates pass it to the pairs. Setup uncertainty is 3% of the
# period.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan mode: clock muxes on scan_clk, every register-driven reset replaced
# by the rst_n pin.
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low while the tester shifts.
set_case_analysis 0 [get_ports {dsp_clk cfg_clk ref_clk}]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set outputs [all_outputs]

# The block's timing views are written without drivers.
if {![info exists ::blw_block_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 $outputs

# --------------------------------------------------------------------------
# Ports on scan_clk
# --------------------------------------------------------------------------
# The scan ports have a quarter of the period outside. The functional
# ports are timed on scan_clk too, with the same share, because their
# paths still reach registers while the tester shifts.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_in [get_ports -filter "direction == input" {rx_* tx_* dec_* cfg_in_* pwr_* scan_in[*]}]

set_input_delay  {*}$outside -max 10.0 $data_in
set_input_delay  {*}$outside -min 0.0  $data_in
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------
# rst_n reaches every reset pin directly in scan mode and is held high
# while the tester shifts, so no clock times it. A zero delay on scan_clk
# only starts its paths at the pin. It is bounded by one dsp_clk period,
# and hold does not apply.
set_input_delay 0.0 -clock scan_clk [get_ports {rst_n cfg_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
