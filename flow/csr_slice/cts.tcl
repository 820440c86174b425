# csr_slice clock tree

source $::env(FLOW_DIR)/setup.tcl
read_stage 3_place
read_constraints
run_hook cts

# Build the tree from LVT cells
# The clock wires are estimated on M5, where the tree is routed, and not with
# the kit's default, which is that of the thinnest layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > [report_file 4_cts_skew.rpt]
report_clock_latency > [report_file 4_cts_latency.rpt]
report_clock_skew

write_stage 4_cts
