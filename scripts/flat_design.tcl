# Flat design across both levels

# Libraries of one corner
# Several corners in one session would mix the generated clock's latencies.
set corner $::env(FLAT_CORNER)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Netlists, the slice's under each instance
# No LEF is read, so the design links from Liberty for timing only, and fill
# and tap cells become empty boxes.
set top $::env(FLAT_TOP)
set slice_module $::env(FLAT_SLICE)
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top
set slices [lmap cell [get_cells -filter "ref_name == $slice_module" *] {get_full_name $cell}]
if {![llength $slices]} {
    error "flat: no instance of $slice_module in $top"
}
puts "flat: $top with [llength $slices] instances of $slice_module ([join $slices {, }]), corner $corner"

# Extracted parasitics, the slice's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $slices {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
}

# Fail on a net with loads and no parasitics
# Nets that drive nothing (unused adder carries, spare SRAM bits) have no wires
# and are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set floating 0
foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
        lappend unannotated [string trim $line]
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        lappend unannotated [get_full_name $pin]
    } else {
        incr floating
    }
}
puts "flat: parasitics on every loaded net but [llength $unannotated], $floating drivers without loads"
if {[llength $unannotated]} {
    puts "FAIL parasitics missing on [llength $unannotated] driven nets: [lrange $unannotated 0 9]"
    exit 1
}

# Constraints
# The top's port delays count from the mean over the registers of both levels
# here, where the top's own sign-off takes its own registers alone.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: constraints $::env(FLAT_SDC)"
