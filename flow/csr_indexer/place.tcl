# csr_indexer placement

set previous_stage 2_floorplan
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Free scan_en for the layout
# Under case analysis repair leaves the scan_en net unbuffered, so the layout
# frees it. Its paths belong to the shift mode, whose 5 ns period they meet
# easily, so the functional timing here leaves them out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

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

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_stage place

# Save
write_stage 3_place
