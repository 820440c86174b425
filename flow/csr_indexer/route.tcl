# csr_indexer routing

set previous_stage 4_cts
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
run_hook route

# Global route
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file [report_file 5_route_congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_global

# Repair on the global routes
# Setup repair keeps every buffer, because removing buffers took the input
# buffer off a port (axi_araddr[7]) and left the port on logic.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Buffer every port that repair left bare, as after placement
set bare 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [lindex $cells 0]])} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name route_port_buffer \
            -net_name route_port_net
        incr bare
    }
}
puts "route: $bare bare ports buffered"
detailed_placement
global_route -end_incremental

# Detailed route
detailed_route -output_drc [report_file 5_route_drc.rpt] -verbose 1
run_hook routed
check_placement -verbose

# Save before extraction, which drops the router's patches
write_stage 5_route

# Reports on extracted wires
read_extracted 5_route
report_stage 5_route
report_corners 5_route
report_clock_arrivals 5_route [clock_sink_groups]
