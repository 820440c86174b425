# csr_slice functional ECO, swaps and fill

source $::env(FLOW_DIR)/setup.tcl
read_stage 7_eco_routed
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Make the threshold swaps of the routed repair
set swaps [open [stage_file 7_eco_swaps txt]]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
        error "eco: cannot swap $name to $master"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
}
close $swaps
puts "eco: $count threshold swaps"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_stage 6_final
write_verilog [stage_file 6_final v]

# Reports on extracted wires
read_extracted 6_final
report_stage 6_final
report_clock_skew > [report_file 6_final_skew.rpt]
