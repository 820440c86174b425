# csr_indexer placement

set previous_stage 2_floorplan
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Buffer the ports
buffer_ports -inputs -outputs

# Place the spine logic
global_placement -timing_driven -routability_driven -density $place_density
run_hook place

# Stitch the chains by location and settle them in
source $env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Buffer every port that repair left bare
# Sign-off wants a buffer between each switching port and the logic.
set bare 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [lindex $cells 0]])} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
            -net_name port_net
        incr bare
    }
}
puts "place: $bare bare ports buffered"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_stage place

# Save
write_stage 3_place
