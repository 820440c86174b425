# csr_indexer fill and netlist

set previous_stage 5_route
source $env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
run_hook final

# Hold ECO at the input ports
# The port paths get no pessimism removal against the clock reference, so the
# request inputs close with only a few ps between setup and hold, and the
# repairs leave some of them a ps or two short of hold in sign-off. Cells near
# such a port are swapped for a slower flavour of the same footprint, which
# needs no new routing, while the setup through each stays above a floor.
foreach corner [sta::corners] {
    read_spef -corner [$corner name] [stage_file 5_route spef]
}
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
