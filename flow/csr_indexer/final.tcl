# csr_indexer fill and netlist

set previous_stage 5_route
source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook final

# Port budget ECO at the slice inputs
# The slice's views time its inputs against its own registers, so the top's
# repair sees plenty of slack on a spine wire into a slice pin that runs past
# the pin's budget, as a weak driver on a long wire can. Cells on such a path
# are swapped for a faster flavour of the same footprint, which needs no new
# routing, while the pin's hold stays above the ECO target.
foreach corner [sta::corners] {
    read_spef -corner [$corner name] [stage_file 5_route spef]
}
read_constraints
set_propagated_clock [all_clocks]
proc faster_flavour {master} {
    foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Read the budgets from the slice's constraints
set budget_values {}
set budgets {}
set sdc [open [file join [file dirname $env(SDC_FUNC)] csr_slice_func.sdc]]
while {[gets $sdc line] >= 0} {
    if {[regexp {^set (\w+) (\d+)$} $line -> name value]} {
        dict set budget_values $name $value
    } elseif {[regexp {^set_input_delay .* -max \$(\w+) \[get_ports \{?([^\]\}]*)\}?\]} $line -> name ports]
              && [dict exists $budget_values $name]} {
        foreach port $ports {
            lappend budgets $port [dict get $budget_values $name]
        }
    }
}
close $sdc

# Time each slice input from the mean arrival of the top's registers
# Spare flops hold no data, so they stay out of the mean.
set clock_pins [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin}
}]
set total 0.0
foreach pin $clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $clock_pins]}]
proc budget_figure {pin mean} {
    set path [find_timing_paths -through $pin -path_delay max]
    if {$path eq ""} {
        return -1e9
    }
    return [expr {[get_property $path arrival] - $mean}]
}
set swapped 0
set short {}
foreach slice [get_cells -filter "ref_name == csr_slice"] {
    foreach {pattern budget} $budgets {
        foreach pin [get_pins -quiet [get_full_name $slice]/$pattern] {
            set limit [expr {$budget - $port_budget_margin}]
            set figure [budget_figure $pin $register_mean]
            if {$figure <= $limit} {
                continue
            }
            set before $figure
            set cell [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] \
                -filter "direction == output"] 0]]
            for {set depth 0} {$depth < $eco_depth && $figure > $limit && $cell ne ""} {incr depth} {
                if {[get_property $cell is_sequential]} {
                    break
                }
                set master [get_property $cell ref_name]
                while {[set faster [faster_flavour $master]] ne ""} {
                    replace_cell $cell $faster
                    if {[get_property $pin slack_min] < $eco_hold_target} {
                        replace_cell $cell $master
                        break
                    }
                    set master $faster
                    incr swapped
                }
                set figure [budget_figure $pin $register_mean]
                set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
                set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
                    -filter "direction == output"] 0]
                set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
            }
            puts [format "final: %s %.1f to %.1f ps of %s" [get_full_name $pin] $before $figure $budget]
            if {$figure > $limit} {
                lappend short [get_full_name $pin]
            }
        }
    }
}
puts [format "final: %d cells swapped for the slice input budgets, from a register mean of %.1f ps" \
    $swapped $register_mean]
if {[llength $short]} {
    puts "final: still within $port_budget_margin ps of the budget or over: $short"
}

# Slew ECO
# Sign-off's extraction reads a few long nets' slew above the flow's, so
# drivers within a margin of the kit's limit take a faster flavour of the same
# footprint (the test_mode port buffer reached 336 ps against 320). The
# flow's constraints hold test_mode constant, which leaves its net untimed, so
# it is freed here.
unset_case_analysis [get_ports test_mode]
set_max_transition $slew_eco_limit [current_design]
set slow_pins {}
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
        lappend slow_pins $name
    }
}
set swapped 0
foreach name [lsort -unique $slow_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    while {[set faster [faster_flavour $master]] ne ""} {
        replace_cell $cell $faster
        set master $faster
        incr swapped
    }
}
puts "final: $swapped cells swapped for slew within [expr {$slew_eco_limit}] ps, at [llength $slow_pins] pins"
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Hold ECO at the input ports
# The port paths get no pessimism removal against the clock reference, so the
# request inputs close with only a few ps between setup and hold, and the
# repairs leave some of them a ps or two short of hold in sign-off. Cells near
# such a port are swapped for a slower flavour of the same footprint, which
# needs no new routing, while the setup through each stays above a floor.
proc slower_flavour {master} {
    foreach {from to} {_75t_SL _75t_L _75t_L _75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}
proc output_pin {cell} {
    return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}
set swapped 0
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk scan_en test_mode} || [get_property $port slack_min] >= $eco_hold_target} {
        continue
    }
    set cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    for {set depth 0} {$depth < $eco_depth && [get_property $port slack_min] < $eco_hold_target} {incr depth} {
        set next {}
        foreach cell $cells {
            set master [get_property $cell ref_name]
            set slower [slower_flavour $master]
            set output [output_pin $cell]
            if {$slower ne "" && ![get_property $cell is_sequential]} {
                set hold_before [get_property $port slack_min]
                replace_cell $cell $slower
                if {[get_property $output slack_max] < $eco_setup_floor || [get_property $port slack_min] <= $hold_before} {
                    replace_cell $cell $master
                } else {
                    puts [format "final: %s %s to %s, port hold %.1f to %.1f ps" [get_full_name $port] \
                        [get_full_name $cell] $slower $hold_before [get_property $port slack_min]]
                    incr swapped
                }
            }
            if {$output ne ""} {
                lappend next {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects \
                    [get_nets -quiet -of_objects $output] -filter "direction == input"]]
            }
        }
        set cells [lsort -unique $next]
    }
}
puts "final: $swapped cells swapped for hold at the input ports"

# Setup ECO at the input ports
# Hold repair runs before the last setup repairs and the routed clock, so some
# ports end with more hold than they need and little setup (release 1.6: an
# ingest input at +0.7 ps of setup held 57 ps of hold at FF). Cells near such
# a port take a faster flavour of the same footprint while the hold through
# the cell stays at the hold target. A request input feeds both registers of
# its station, so the port's own hold is only kept from falling further where
# the other branch already holds it under the target.
set swapped 0
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk scan_en test_mode} || [get_property $port slack_max] >= $eco_setup_target} {
        continue
    }
    set cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    for {set depth 0} {$depth < $eco_depth && [get_property $port slack_max] < $eco_setup_target} {incr depth} {
        set next {}
        foreach cell $cells {
            set master [get_property $cell ref_name]
            set faster [faster_flavour $master]
            set output [output_pin $cell]
            if {$faster ne "" && $output ne "" && ![get_property $cell is_sequential]
                && ![[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
                set setup_before [get_property $port slack_max]
                set hold_before [get_property $port slack_min]
                replace_cell $cell $faster
                if {[get_property $port slack_max] <= $setup_before ||
                    [get_property $port slack_min] < min($eco_hold_target, $hold_before) ||
                    [get_property $output slack_min] < $eco_hold_target} {
                    replace_cell $cell $master
                } else {
                    puts [format "final: %s %s to %s, port setup %.1f to %.1f ps" [get_full_name $port] \
                        [get_full_name $cell] $faster $setup_before [get_property $port slack_max]]
                    incr swapped
                }
            }
            if {$output ne ""} {
                lappend next {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects \
                    [get_nets -quiet -of_objects $output] -filter "direction == input"]]
            }
        }
        set cells [lsort -unique $next]
    }
}
puts "final: $swapped cells swapped for setup at the input ports"

# Balance each register behind the request and ready inputs
# These inputs keep only some 15 to 35 ps between setup at SS and twice their
# hold at FF. The cells that feed one register alone take a faster or slower
# flavour of the same footprint, one at a time, while that raises the lesser
# of the register's setup and its hold less the lead in the settings.
proc window_margin {pin} {
    return [expr {min([get_property $pin slack_max], [get_property $pin slack_min] - $::window_hold_lead)}]
}
proc feeding_cells {pin} {
    set cells {}
    set load $pin
    for {set depth 0} {$depth < $::eco_depth} {incr depth} {
        set net [get_nets -quiet -of_objects $load]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[get_property $cell is_sequential] || ($inst ne "NULL" && [$inst isDoNotTouch])} {
            break
        }
        lappend cells $cell
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            break
        }
        set load $inputs
    }
    return $cells
}
set window_ends [find_timing_paths -from [get_ports $window_ports] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set swapped 0
foreach end [lsort -unique [lmap path $window_ends {get_full_name [get_property $path endpoint]}]] {
    set pin [get_pins $end]
    set cells [feeding_cells $pin]
    for {set step 0} {$step < 16} {incr step} {
        set margin [window_margin $pin]
        set direction [expr {[get_property $pin slack_max] < [get_property $pin slack_min] - $window_hold_lead ? "faster" : "slower"}]
        set best [list $margin "" ""]
        foreach cell $cells {
            set master [get_property $cell ref_name]
            set other [${direction}_flavour $master]
            if {$other eq ""} {
                continue
            }
            replace_cell $cell $other
            set trial [window_margin $pin]
            replace_cell $cell $master
            if {$trial > [lindex $best 0] + 0.05} {
                set best [list $trial $cell $other]
            }
        }
        if {[lindex $best 1] eq ""} {
            break
        }
        replace_cell [lindex $best 1] [lindex $best 2]
        incr swapped
    }
}
puts "final: $swapped cells swapped to balance [llength $window_ends] registers behind the request and ready inputs"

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
