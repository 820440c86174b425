# Clock insertion and skew through both levels

set start [clock milliseconds]
set reports $::env(FLAT_REPORTS)
file mkdir $reports
source [file join [file dirname [info script]] flat_design.tcl]

# Limits in ps
# The per-level budgets are given before the late derate, and the arrivals
# here carry it, so those budgets are scaled by it.
set derate $::env(CLOCK_LATE_DERATE)
set limit_clk $::env(CLOCK_INSERTION_CLK)
set limit_axi $::env(CLOCK_INSERTION_AXI)
set limit_skew $::env(CLOCK_SKEW)
set limit_top [expr {$::env(CLOCK_TOP_TREE) * $derate}]
set limit_slice [expr {$::env(CLOCK_SLICE_TREE) * $derate}]

# Late arrival of the rising edge at a pin, derate included
proc late {pin} {
    return [get_property $pin arrival_max_rise]
}

# Divider registers, behind each generated clock's source
# A divider register is a clock source, not a sink. Its output only makes
# axi_clk and toggles its own input, so it launches no data to another
# register and is tapped early on purpose. It is listed on its own and left
# out of the skew.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
set sources {}
set frontier {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend frontier {*}[get_property $clock sources]
    }
}
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
        foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[dict exists $registers [get_full_name $cell]]} {
                    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
                        if {[sta::is_clock $clock_pin]} {
                            lappend sources $clock_pin
                        }
                    }
                } else {
                    lappend next $driver
                }
            }
        }
    }
    set frontier $next
}
set source_names [lmap pin $sources {get_full_name $pin}]

# Register sinks by clock and level
set sram_cells $::env(FLAT_MACROS)
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $source_names} {
        continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells} {
        continue
    }
    set level top
    foreach instance $slices {
        if {[string match $instance/* [get_full_name $pin]]} {
            set level $instance
        }
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [list [get_full_name $clock] $level] $pin
    }
}

# SRAM clock pins
set srams 0
foreach name $sram_cells {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
        set instance [lindex [split [get_full_name $cell] /] 0]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            foreach clock [get_property $pin clocks] {
                dict lappend sinks [list [get_full_name $clock] $instance] $pin
            }
            incr srams
        }
    }
}
puts "clock: $srams SRAM clock pins, [llength $sources] divider registers"
proc sinks_of {clock} {
    set pins {}
    dict for {key values} $::sinks {
        if {[lindex $key 0] eq $clock} {
            lappend pins {*}$values
        }
    }
    if {![llength $pins]} {
        error "clock: $clock reaches no register"
    }
    return $pins
}

set failed 0
set passed 0
set table [open [file join $reports clock.rpt] w]
set heading [format "%-34s %6s %9s %9s %9s %9s  %s" part sinks earliest latest figure limit result]
puts $heading
puts $table $heading
proc row {part sinks earliest latest figure limit} {
    if {$limit eq ""} {
        set result "-"
        set shown "-"
    } elseif {$figure <= $limit} {
        set result PASS
        incr ::passed
        set shown [format %.1f $limit]
    } else {
        set result FAIL
        incr ::failed
        set shown [format %.1f $limit]
    }
    set line [format "%-34s %6d %9.1f %9.1f %9.1f %9s  %s" $part $sinks $earliest $latest $figure $shown $result]
    puts $line
    puts $::table $line
}
proc span {pins} {
    set arrivals [lsort -real [lmap pin $pins {late $pin}]]
    return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# Top tree, clk port to each slice pin
# A slice pin is measured at its first cell inside the slice.
set slice_pins {}
foreach instance $slices {
    set leaves [get_pins -of_objects [get_nets $instance/clk]]
    lassign [span $leaves] count earliest latest
    dict set slice_pins $instance $latest
    row "top tree to $instance/clk" $count $earliest $latest $latest $limit_top
}

# Slice trees, slice pin to each sink
foreach instance $slices {
    set pin_arrival [dict get $slice_pins $instance]
    lassign [span [dict get $sinks [list clk $instance]]] count earliest latest
    set inside [expr {$latest - $pin_arrival}]
    row "$instance tree" $count [expr {$earliest - $pin_arrival}] $inside $inside $limit_slice
}

# Spine registers and divider
lassign [span [dict get $sinks {clk top}]] count earliest latest
row "spine registers on clk" $count $earliest $latest $latest ""
lassign [span $sources] count earliest latest
row "divider register (clock source)" $count $earliest $latest $latest ""

# Insertion and skew through both levels
foreach {clock limit} [list clk $limit_clk axi_clk $limit_axi] {
    set all [sinks_of $clock]
    lassign [span $all] count earliest latest
    row "$clock insertion, both levels" $count $earliest $latest $latest $limit
    row "$clock skew, both levels" $count $earliest $latest [expr {$latest - $earliest}] $limit_skew
}
close $table

# Latest sinks
set all [sinks_of clk]
set ranked [lsort -real -decreasing -index 0 [lmap pin $all {list [late $pin] [get_full_name $pin]}]]
puts "clock: latest clk sink [lindex $ranked 0 1] at [format %.1f [lindex $ranked 0 0]] ps"
puts "clock: earliest clk sink [lindex $ranked end 1] at [format %.1f [lindex $ranked end 0]] ps"
report_clock_latency -digits 1 > [file join $reports latency.rpt]

puts "clock: $corner done in [expr {([clock milliseconds] - $start) / 1000.0}] s"
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
