# ==========================================================================
# edit.tcl : RESET_SEEN logic added to the routed top
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
# Registers are found by the nets that they drive, which keep the RTL's
# names through synthesis and layout. The new logic reads each register's
# complement output, Q_N, which the release leaves open. Its load does not
# slow Q, so the released paths from these registers, the top's most
# critical, keep their timing.
proc register_complement {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no register output $name" }
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    if {[llength $flops] != 1} { error "eco: $name is not driven by one scan flop" }
    set complement [[lindex $flops 0] findITerm Q_N]
    set output [$complement getNet]
    if {$output eq "NULL"} {
        regsub {(\[[0-9]+\])?$} $name {_n\1} output_name
        set output [new_net $output_name]
        $complement connect $output
    }
    return $output
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    return [odb::dbNet_create $::block $name]
}

# A cell whose output drives a new net of the cell's name with _out
proc add_cell {master name output inputs} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no cell $master" }
    if {[$::block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [new_net ${name}_out]
    [$inst findITerm $output] connect $net
    lappend ::added $name
    return $net
}

set added {}

# --------------------------------------------------------------------------
# Command fields
# --------------------------------------------------------------------------
# The banks' address, write data and write strobes are the executor's
# command registers, and a bank's read value reaches the result register
# through the executor's select, so the edit starts from those registers.
# Every name below holding _n is a complement.
set command_valid_n [register_complement u_cmd_exec.command_valid]
foreach bit {0 1 2} {
    set command_op_n($bit) [register_complement "u_cmd_exec.command_op\[$bit\]"]
}
foreach bit {0 1} {
    set command_pair_n($bit) [register_complement "u_cmd_exec.command_pair\[$bit\]"]
}
foreach bit {0 1 2 3 4 5} {
    set command_address_n($bit) [register_complement "u_cmd_exec.command_address\[$bit\]"]
}
set command_data4_n [register_complement "u_cmd_exec.command_data\[4\]"]
set ack_valid_n     [register_complement u_cmd_exec.ack_valid]
set ack_busy_n      [register_complement u_cmd_exec.ack_busy]

# --------------------------------------------------------------------------
# Shared decode
# --------------------------------------------------------------------------
# STATUS is bank address 0x10, and the operation codes are 1 for a
# register write and 2 for a register read. The clear request and the
# pair selects run to all four banks, so they have double drive.
set status_low  [add_cell sg13g2_and4_1 eco_status_low X \
    [dict create A $command_address_n(0) B $command_address_n(1) C $command_address_n(2) D $command_address_n(3)]]
set status_high [add_cell sg13g2_nor2b_1 eco_status_high Y \
    [dict create A $command_address_n(4) B_N $command_address_n(5)]]
set status_address [add_cell sg13g2_and2_1 eco_status_address X \
    [dict create A $status_low B $status_high]]

set op_low   [add_cell sg13g2_and2_1 eco_op_low X [dict create A $command_op_n(2) B $command_op_n(1)]]
set op_write [add_cell sg13g2_nor2b_1 eco_op_write Y [dict create A $command_op_n(0) B_N $op_low]]

set valid_data    [add_cell sg13g2_nor2_1 eco_valid_data Y [dict create A $command_valid_n B $command_data4_n]]
set clear_request [add_cell sg13g2_and3_2 eco_clear_request X \
    [dict create A $valid_data B $op_write C $status_address]]

set pair_select(0) [add_cell sg13g2_and2_2 eco_pair_select_0 X \
    [dict create A $command_pair_n(1) B $command_pair_n(0)]]
set pair_select(1) [add_cell sg13g2_nor2b_2 eco_pair_select_1 Y \
    [dict create A $command_pair_n(0) B_N $command_pair_n(1)]]
set pair_select(2) [add_cell sg13g2_nor2b_2 eco_pair_select_2 Y \
    [dict create A $command_pair_n(1) B_N $command_pair_n(0)]]
set pair_select(3) [add_cell sg13g2_nor2_2 eco_pair_select_3 Y \
    [dict create A $command_pair_n(1) B $command_pair_n(0)]]

# --------------------------------------------------------------------------
# RESET_SEEN of each bank
# --------------------------------------------------------------------------
# next = !pair_running | (reset_seen & !clear), so a reset in the cycle of
# a clearing write wins. Clock, reset and scan pins are joined by the
# later stages, once the flop has its place.
foreach index {0 1 2 3} bank {a b c d} {
    set running_n [register_complement "u_pair_reset.pair_running\[$index\]"]
    set seen_name u_reg_bank_$bank.reset_seen
    set seen($index) [new_net $seen_name]

    set clear [add_cell sg13g2_and2_1 u_reg_bank_$bank.eco_clear X \
        [dict create A $clear_request B $pair_select($index)]]
    set hold  [add_cell sg13g2_nor2b_1 u_reg_bank_$bank.eco_hold Y \
        [dict create A $clear B_N $seen($index)]]
    set next  [add_cell sg13g2_or2_1 u_reg_bank_$bank.eco_next X \
        [dict create A $running_n B $hold]]

    set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] "$seen_name\$_DFF_PN0_"]
    [$flop findITerm D] connect $next
    [$flop findITerm Q] connect $seen($index)
    lappend added [$flop getName]
}

# --------------------------------------------------------------------------
# Read path
# --------------------------------------------------------------------------
# The result register takes a bank's read value on a register read unless
# a table acknowledge lands in the same cycle. Bit 4 of STATUS read 0
# before, so the new term is ORed into the result's bit 4. The select
# takes the pair's complement, so its inputs are in reverse order.
set op_read_high [add_cell sg13g2_nor2b_1 eco_op_read_high Y \
    [dict create A $command_op_n(1) B_N $command_op_n(2)]]
set op_read [add_cell sg13g2_and2_1 eco_op_read X [dict create A $op_read_high B $command_op_n(0)]]
set no_ack  [add_cell sg13g2_nand2b_1 eco_no_ack Y [dict create A_N $ack_valid_n B $ack_busy_n]]
set read_ready [add_cell sg13g2_and3_1 eco_read_ready X \
    [dict create A $op_read B $no_ack C $status_address]]
set read_status [add_cell sg13g2_nor2b_1 eco_read_status Y \
    [dict create A $command_valid_n B_N $read_ready]]
set seen_select [add_cell sg13g2_mux4_1 eco_seen_select X \
    [dict create A0 $seen(3) A1 $seen(2) A2 $seen(1) A3 $seen(0) S0 $command_pair_n(0) S1 $command_pair_n(1)]]

set result_q [$block findNet "u_cmd_exec.result\[4\]"]
foreach iterm [$result_q getITerms] {
    if {[$iterm isOutputSignal]} { set result_flop [$iterm getInst] }
}
set result_d    [$result_flop findITerm D]
set result_next [$result_d getNet]
$result_d disconnect
set result_bit [add_cell sg13g2_a21o_1 eco_result_bit4 X \
    [dict create A1 $read_status A2 $seen_select B1 $result_next]]
$result_d connect $result_bit

# --------------------------------------------------------------------------
# Record and checkpoint
# --------------------------------------------------------------------------
set record [open $::env(FLOW_OUT)/added.txt w]
foreach name $added {
    puts $record "$name [[[$block findInst $name] getMaster] getName]"
}
close $record
puts "eco: [llength $added] cells added"

write_db $::env(FLOW_OUT)/edit.odb
