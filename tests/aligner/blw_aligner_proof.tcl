# ===========================================================================
# blw_aligner_proof.tcl : induction proof of the circular aligner
# ===========================================================================

set depth   $::env(ALIGNER_DEPTH)
set aligner $::env(ALIGNER_RTL)
set folder  $::env(ALIGNER_PROOF_DIR)
set limit   $::env(ALIGNER_SAT_LIMIT)

# ===========================================================================
# Model
# ===========================================================================

# The clocks, the gate latches and the asynchronous resets become logic of
# one global step, so clk and rst_n can change in any step and a clock stop
# is a run of steps without a clk edge.
yosys read_verilog -sv -formal tests/aligner/blw_aligner_proof_env.sv
yosys read_slang --top blw_aligner_proof -G DEPTH=$depth \
    tests/scan/sg13g2_slgcp_1.v rtl/blw_clock_gate.sv $aligner \
    tests/aligner/blw_aligner_shift.sv tests/aligner/blw_aligner_proof.sv
yosys prep -top blw_aligner_proof
yosys flatten
yosys clk2fflogic
yosys opt -fast

# sat takes init values as facts of its first step, and clk2fflogic starts
# its clock samplers at 1. All are removed, so that the base case starts
# from any register contents with only the first-reset flag set.
yosys setattr -unset init w:*

# ===========================================================================
# Base case
# ===========================================================================

yosys sat -seq 1 -set-init u_env.reset_seen 0 -prove invariant_all 1 \
    -timeout $limit -verify
puts "aligner-proof: base case holds at depth $depth"

# ===========================================================================
# Induction step
# ===========================================================================

# One bad-state output for each bit. The x that slang gives a gate latch's
# input while the latch is closed becomes a free input.
yosys techmap
yosys opt -fast
yosys setundef -undriven -anyseq
yosys setundef -anyseq
yosys aigmap
yosys opt_clean
yosys write_aiger -vmap $folder/model.map $folder/model.aig

set model   [open $folder/model.aig rb]
set header  [split [gets $model]]
set outputs [lindex $header 6]
close $model

if {$outputs != 67 || [lindex $header 7] != 0} {
  error "aligner-proof: expected 67 bad-state outputs and no constraint, found $header"
}

# Each bit's cone, one step from a free state
set commands {}
for {set output 0} {$output < $outputs} {incr output} {
  append commands "read_aiger $folder/model.aig; &get -n; &cone -O $output; &put; ind -F 2 -T $limit; "
}
set result [exec yosys-abc -c $commands 2>@1]
set report [open $folder/induction.txt w]
puts $report $result
close $report

set proved [regexp -all {Networks are equivalent} $result]
if {$proved != $outputs} {
  error "aligner-proof: induction step not proved for [expr {$outputs - $proved}] of $outputs bits at depth $depth"
}
puts "aligner-proof: induction step holds for all $outputs bits at depth $depth"

puts "aligner-proof: PASS at depth $depth"
