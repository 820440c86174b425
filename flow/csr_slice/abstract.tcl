# csr_slice abstract

source $::env(COMMON_DIR)/hooks.tcl
source $::env(COMMON_DIR)/stage.tcl
source $::env(FLOW_DIR)/settings.tcl
read_stage 6_final
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Outline, pins and obstructions
# Every layer that the slice uses is blocked whole, so that the top reaches the
# edge pins from outside. Shapes grown to merge left gaps beside the pins, into
# which the top's router dropped vias onto the slice's own wires.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $::env(BLOCK).lef]
    puts "abstract: wrote [file join $views_dir $::env(BLOCK).lef]"
    exit
}

# Libraries of one corner only
# With several corners loaded, every view takes the slow clock-to-output.
set corner_libs [dict create SS LIBS_SLOW TT LIBS_TYP FF LIBS_FAST]
if {![dict exists $corner_libs $view]} {
    error "abstract: unknown view $view, expected lef, SS, TT or FF"
}
foreach lib $::env([dict get $corner_libs $view]) {
    read_liberty $lib
}

# Constraints without port drivers
# A driving cell on clk would be counted into every arc of the model, and the
# top times the slice pins with its own drivers.
set sdc [file join $views_dir $::env(BLOCK)_$view.sdc]
set source [open $::env(SDC_FUNC)]
set copy [open $sdc w]
while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Keep the scan ports' arcs
# The top times scan shift through the slices, so scan_en and test_mode are
# freed here and the model keeps the checks at scan_in and the arcs to scan_out.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Routed wires
read_spef [stage_file 6_final spef]
run_hook abstract

# Timing view
set liberty [file join $views_dir $::env(BLOCK)_$view.lib]
write_timing_model -library_name $::env(BLOCK)_$view -cell_name $::env(BLOCK) $liberty
puts "abstract: wrote $liberty"
