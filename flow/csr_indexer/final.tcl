# csr_indexer fill and netlist

set previous_stage 5_route
source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook final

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
report_corners 6_final
report_clock_arrivals 6_final [clock_sink_groups]
report_clock_skew > [report_file 6_final_skew.rpt]
