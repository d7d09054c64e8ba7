# ==========================================================================
# blw_pair.capture.sdc : pair partition, scan capture mode
# ==========================================================================

# --------------------------------------------------------------------------
# Clock scan_clk
# --------------------------------------------------------------------------
# In scan mode the top feeds scan_clk into pclk. Setup uncertainty is 3%
# of the period.
create_clock -name scan_clk -period 40.0 [get_ports pclk]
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
# Scan mode: resets come from the top's rst_n pin, never from a register.
set_case_analysis 1 [get_ports scan_mode]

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
# Ports on scan_clk
# --------------------------------------------------------------------------
# The functional split of the period is kept, as in shift: 2.5/8 of it
# from an input pin to the first register and 2.0/8 from the last
# register to an output. scan_en and rst_n are timed with the other
# inputs, so the capture pulse checks the shift enable at every scan flop
# and clock gate, and recovery and removal at every reset pin.
#   input delay  = 40.0 - 12.5 = 27.5 ns
#   output delay = 40.0 - 10.0 = 30.0 ns
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 27.5 $data_in
set_input_delay  {*}$outside -min 0.0  $data_in
set_output_delay {*}$outside -max 30.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs
