# csr_slice fill and netlist

source $::env(FLOW_DIR)/setup.tcl
read_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook final

# Recover power, then repair on the rerouted wires
source $::env(FLOW_DIR)/recover.tcl
run_hook routed

# Fill the rows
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
