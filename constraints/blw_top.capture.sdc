# ==========================================================================
# blw_top.capture.sdc : top, scan capture mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock scan_clk
# --------------------------------------------------------------------------
# In scan mode the clock muxes put scan_clk at the root of every domain,
# and the clock gates pass it to the pairs where their enables are loaded
# open. Setup uncertainty is 3% of the period.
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

# The functional clocks are held low while the tester runs patterns.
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
# Every input, the shift enable and both resets included, changes a
# quarter of the period after the tester's scan_clk edge at the latest,
# and every output is strobed a quarter of the period before the next.
# The capture pulse thus times the scan enable tree, the resets' recovery
# and removal at every reset pin, the functional paths and every path
# between the domains on the one clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_in [get_ports -filter "direction == input" \
                 {rx_* tx_* dec_* cfg_in_* pwr_* scan_in[*] scan_en rst_n cfg_rst_n}]

set_input_delay  {*}$outside -max 10.0 $data_in
set_input_delay  {*}$outside -min 0.0  $data_in
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs
