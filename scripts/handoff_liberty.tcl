# Top timing model against flat timing

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set table $::env(HANDOFF_TABLE)
set top csr_indexer

# Read the signed-off functional constraints' period, uncertainty and load
set handle [open $::env(HANDOFF_SDC)]
set constraints [read $handle]
close $handle
foreach {name pattern} {
    period {create_clock -name clk -period ([0-9.]+) }
    setup_uncertainty {set_clock_uncertainty -setup ([0-9.]+) clk\n}
    hold_uncertainty {set_clock_uncertainty -hold ([0-9.]+) clk\n}
    load {set_load -pin_load ([0-9.]+) }
} {
    if {![regexp $pattern $constraints -> value]} {
        puts "FAIL no $name in $::env(HANDOFF_SDC)"
        exit 1
    }
    set $name $value
}

if {$side eq "flat"} {
    # Time both levels flat, as the model was written
    # The constraints are the functional ones without port drivers and port
    # delays, so that clocks, exceptions and derates are those the model saw.
    set sdc [file rootname $table].sdc
    set copy [open $sdc w]
    foreach line [split $constraints \n] {
        if {[lindex [split [string trim $line]] 0] ni {set_driving_cell set_input_delay set_output_delay}} {
            puts $copy $line
        }
    }
    close $copy

    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_SLICE_NETLIST)
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
    read_spef $::env(HANDOFF_SPEF)
    set slices [lmap cell [get_cells -filter "ref_name == csr_slice" *] {get_full_name $cell}]
    foreach instance $slices {
        read_spef -path $instance $::env(HANDOFF_SLICE_SPEF)
    }
    puts "liberty: flat $top with [llength $slices] slices"

    # Fail on a loaded net without parasitics
    # The sign-off extraction leaves out the nets of unread input ports, which
    # have no wires, so nets without loads are not counted.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        set objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        if {![llength $objects]} {
            lappend unannotated $name
            continue
        }
        set net [get_nets -quiet -of_objects $objects]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        puts "FAIL parasitics missing on [llength $unannotated] loaded nets: [lrange $unannotated 0 9]"
        exit 1
    }

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Give the setup exception at the slice scan inputs again with -through
    # Flat, those pins are no path ends, so the exception that ends there in
    # the top's constraints matches nothing, as in the project's flat timing.
    set_false_path -setup -through [get_pins [lmap instance $slices {string cat $instance "/scan_in[*]"}]]
} elseif {$side eq "model"} {
    # Place the model alone in a shell with the same ports
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    set handle [open $::env(HANDOFF_NETLIST)]
    set netlist [read $handle]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist]
    if {![llength $declarations]} {
        puts "FAIL no port declarations in $::env(HANDOFF_NETLIST)"
        exit 1
    }
    set ports {}
    set body {}
    foreach {all direction range name} $declarations {
        lappend ports $name
        append body "  $direction $range$name;\n"
    }
    set shell [file rootname $table].v
    set handle [open $shell w]
    puts $handle "module ${top}_shell ([join $ports {, }]);"
    puts -nonewline $handle $body
    puts $handle "  $top u_model ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $shell
    link_design ${top}_shell

    # Give the model the clock, derates and case analysis of the functional mode
    create_clock -name clk -period $period [get_ports clk]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
    set_propagated_clock [get_clocks clk]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_load $load [all_outputs]
    set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints]
    if {![llength $derates]} {
        puts "FAIL no derates in $::env(HANDOFF_SDC)"
        exit 1
    }
    foreach derate $derates {
        eval $derate
    }
} else {
    error "handoff: unknown side $side, expected flat or model"
}

# Count every port from the core clock's edge at the top's clk pin
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
puts "liberty: $side $corner, ports against clk at zero delay"

# Worst slack of each port group
set figures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    set group [regsub {\[\d+\]$} $name {}]
    set direction [get_property $port direction]
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        if {![llength $paths]} {
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set key [list $group $direction $check]
        if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
            dict set figures $key [list $slack $name]
        }
    }
}

if {$side eq "flat"} {
    set handle [open $table w]
    dict for {key value} $figures {
        puts $handle [concat $key $value]
    }
    close $handle
    puts "liberty: [dict size $figures] port groups and checks written to $table"
    exit
}

# Compare the model with flat timing, group by group
set handle [open $table]
set flat {}
while {[gets $handle line] >= 0} {
    lassign $line group direction check slack name
    dict set flat [list $group $direction $check] [list $slack $name]
}
close $handle

# Port groups under exceptions that end or pass inside the design
# The model leaves out exceptions given with -to or -through a pin inside
# it, so these groups are timed without them there and differ from flat.
set excepted {
    {axi_arready output setup} {axi_arready output hold}
    {axi_awready output setup} {axi_awready output hold}
    {axi_bvalid output setup} {axi_bvalid output hold}
    {axi_rvalid output setup} {axi_rvalid output hold}
    {axi_wready output setup} {axi_wready output hold}
    {axi_rst_n input setup} {axi_rst_n input hold}
    {scan_in input setup}
    {scan_out output setup}
}

set tolerance $::env(HANDOFF_TOLERANCE)
set passed 0
set failed 0
set left_out 0
set rows [open [file rootname $table]_model.rpt w]
puts $rows [format "%-4s %-12s %-6s %-5s %9s %9s %9s  %s" "" group side check model flat difference "worst port (model, flat)"]
foreach key [lsort [dict keys [dict merge $flat $figures]]] {
    lassign $key group direction check
    if {![dict exists $figures $key] || ![dict exists $flat $key]} {
        set where [expr {[dict exists $figures $key] ? "the model only" : "flat timing only"}]
        set line [format "FAIL %-12s %-6s %-5s timed in %s" $group $direction $check $where]
        puts $line
        puts $rows $line
        incr failed
        continue
    }
    lassign [dict get $figures $key] model model_port
    lassign [dict get $flat $key] flat_slack flat_port
    set difference [expr {$model - $flat_slack}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {$key in $excepted} {
        set verdict "LEFT"
        incr left_out
        set line [format "%s %-12s %-6s %-5s %9.1f %9.1f %+9.1f  under an exception the model leaves out" \
            $verdict $group $direction $check $model $flat_slack $difference]
        puts $line
        puts $rows $line
        continue
    }
    set line [format "%s %-12s %-6s %-5s %9.1f %9.1f %+9.1f  %s, %s" $verdict $group $direction $check \
        $model $flat_slack $difference $model_port $flat_port]
    puts $rows $line
    if {$verdict eq "PASS"} {
        incr passed
    } else {
        puts $line
        incr failed
    }
}
close $rows
puts "liberty: $corner $passed port groups and checks within $tolerance ps of flat timing, $failed not, $left_out under exceptions left out"
if {$failed} {
    exit 1
}
