# csr_slice placement

source $::env(FLOW_DIR)/setup.tcl
read_stage 2_floorplan
read_constraints
run_hook place

# Spare groups, clear of the port edge
source $::env(COMMON_DIR)/spares.tcl
insert_spare_groups $spare_reach $spare_cells [spare_port_keepouts $spare_port_keepout]
global_connect
report_spares

# Place for the scan stitch
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# Place again with the chains in
global_placement -timing_driven -incremental -density $place_density

# Buffer ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# Repair setup on the ideal clock
repair_timing -setup -setup_margin $place_setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_stage 3_place

# Arbiter to bank paths
# The grant drives each value bank's enable, address and write data in the cycle
# in which it is computed.
set bank_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} {
        lappend bank_inputs $pin
    }
}
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 -to $bank_inputs \
    > [report_file 3_place_bank_inputs.rpt]
check_routability -report_file [report_file 3_place_congestion.rpt]

write_stage 3_place
