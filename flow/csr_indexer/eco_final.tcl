# csr_indexer ECO final database and timing

set previous_stage 7_route
source $env(FLOW_DIR)/setup.tcl
source $env(FLOW_DIR)/eco_wires.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Save the routed ECO as the final database
# Fill and cells stay as released, so the final stage only writes the
# spliced database again, with its netlist.
write_stage 6_final
write_verilog [stage_file 6_final v]

# Time the extracted wires
# The constraints are read again on the extracted wires, because they pick
# their reference registers by clock arrival, as the final stage picked them.
read_extracted 6_final
read_constraints
set_propagated_clock [all_clocks]
report_stage 6_final
report_corners 6_final

# Compare the overall margins with the start
set handle [open [file join $env(START_DIR) reports 6_final_corners.rpt]]
set start_text [read $handle]
close $handle
set handle [open [report_file 6_final_corners.rpt]]
set eco_text [read $handle]
close $handle
foreach {corner kind} {ss setup ff hold} {
    set pattern "$corner setup WNS (\\S+) ps, TNS (\\S+) ps, hold WNS (\\S+) ps"
    if {![regexp $pattern $start_text -> start_setup start_total start_hold]
        || ![regexp $pattern $eco_text -> eco_setup eco_total eco_hold]} {
        error "eco_final: no $corner margins in the corner reports"
    }
    set start_value [set start_$kind]
    set eco_value [set eco_$kind]
    puts [format "eco_final: %s WNS at %s %.1f ps, start %.1f ps (%+.1f ps)" $kind $corner $eco_value $start_value \
        [expr {$eco_value - $start_value}]]
}

# Report the worst paths through each patch net
set patch_nets [read_patch_nets [file join $env(BUILD_DIR) patch_nets.txt]]
set report [open [report_file 6_final_patch_timing.rpt] w]
puts $report [format "%-48s %-5s %9s  %s" net check slack "startpoint -> endpoint"]
foreach name [lsort [dict keys $patch_nets]] {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        error "eco_final: no patch net $name in the timing graph"
    }
    foreach {check corner} {max ss min ff} {
        set path ""
        foreach candidate [find_timing_paths -through $net -path_delay $check -corner $corner] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq ""} {
            set line [format "%-48s %-5s %9s  %s" $name [expr {$check eq "max" ? "setup" : "hold"}] - "no timed path"]
        } else {
            set line [format "%-48s %-5s %9.1f  %s -> %s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        puts $report $line
        puts "eco_final: $line"
    }
}
close $report
