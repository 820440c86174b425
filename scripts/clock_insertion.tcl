# Clock insertion and skew through both levels

set start [clock milliseconds]
set reports $::env(FLAT_REPORTS)
file mkdir $reports
source [file join [file dirname [info script]] flat_design.tcl]

# Limits in ps
# Each clock's sinks must land in a window that ends at its insertion figure
# and is as wide as the skew limit, and the registers next to each interface's
# ports must reach the figure less the port allowance on average. Both hold at
# the insertion corner. The per-level budgets are given before the late
# derate, and the arrivals here carry it, so those budgets are scaled by it.
set derate $::env(CLOCK_LATE_DERATE)
set insertion_corner [expr {$corner eq $::env(CLOCK_INSERTION_CORNER)}]
set limit_skew $::env(CLOCK_SKEW)
set limit_port $::env(CLOCK_PORT_WINDOW)
set figures [dict create clk $::env(CLOCK_INSERTION_CLK) axi_clk $::env(CLOCK_INSERTION_AXI)]
set limit_top [expr {$::env(CLOCK_TOP_TREE) * $derate}]
set limit_slice [expr {$::env(CLOCK_SLICE_TREE) * $derate}]
set limit_window [expr {$::env(CLOCK_SLICE_WINDOW) * $derate}]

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
# Spare flops are sinks like any other register. A register clock pin that no
# clock reaches would drop out of every window, so it fails the check instead.
set sram_cells $::env(FLAT_MACROS)
set sinks {}
set unclocked {}
set spare_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $source_names} {
        continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    if {[regexp {(^|/)spare_\d+_[^/]*/[^/]+$} $name]} {
        lappend spare_flops $pin
    }
    set level top
    foreach instance $slices {
        if {[string match $instance/* $name]} {
            set level $instance
        }
    }
    foreach clock $clocks {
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

# Clock pins of the top's registers next to an interface's ports, on its clock
# The walk crosses buffers and gates from each input port to the registers it
# reaches, and back from each output port to the registers that drive it. It
# goes 32 cells deep, because hold repair puts long buffer chains on some ports.
# A spare flop is never reached, because its inputs hang on its group's tie
# nets and its output is open.
proc port_registers {patterns clock} {
    set clock_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found {}
    set seen {}
    foreach {direction toward away} {input input output output output input} {
        set frontier [get_ports -quiet -filter "direction == $direction" $patterns]
        for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
            set next {}
            foreach pin $frontier {
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} {
                    continue
                }
                foreach other [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
                    set cell [get_cells -of_objects $other]
                    set name [get_full_name $cell]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    if {$name in $::slices} {
                        continue
                    }
                    if {[dict exists $clock_pins $name]} {
                        dict set found $name [dict get $clock_pins $name]
                        continue
                    }
                    set pins [get_pins -quiet -of_objects $cell -filter "direction == $away"]
                    if {1 in [lmap pin $pins {sta::is_clock $pin}]} {
                        continue
                    }
                    lappend next {*}$pins
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}

set failed 0
set passed 0
set table [open [file join $reports clock.rpt] w]
set heading [format "%-36s %6s %9s %9s %9s %13s  %s" part sinks earliest latest figure limit result]
puts $heading
puts $table $heading

# Register clock pins without a clock
if {[llength $unclocked]} {
    set line "FAIL [llength $unclocked] register clock pins reached by no clock, first [join [lrange $unclocked 0 3] {, }]"
    puts $line
    puts $table $line
    incr failed
} else {
    puts "clock: every register clock pin is reached by a clock"
}

# One row of the table, judged against a floor, a ceiling, both or neither
proc row {part sinks earliest latest figure {floor ""} {ceiling ""}} {
    if {$floor eq "" && $ceiling eq ""} {
        set result "-"
        set shown "-"
    } else {
        if {($floor eq "" || $figure >= $floor) && ($ceiling eq "" || $figure <= $ceiling)} {
            set result PASS
            incr ::passed
        } else {
            set result FAIL
            incr ::failed
        }
        if {$floor eq ""} {
            set shown [format "<= %.1f" $ceiling]
        } elseif {$ceiling eq ""} {
            set shown [format ">= %.1f" $floor]
        } else {
            set shown [format "%.1f-%.1f" $floor $ceiling]
        }
    }
    set line [format "%-36s %6d %9.1f %9.1f %9.1f %13s  %s" $part $sinks $earliest $latest $figure $shown $result]
    puts $line
    puts $::table $line
}
proc span {pins} {
    set arrivals [lsort -real [lmap pin $pins {late $pin}]]
    return [list [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Common root, clk port to the trunk
# The root's delay is put in on purpose, to land the window, and is reported
# apart from the tree behind it.
set root_pin [get_pins -quiet $::env(CLOCK_TRUNK_START)]
if {![llength $root_pin]} {
    puts "FAIL no trunk start $::env(CLOCK_TRUNK_START) in the top's netlist"
    exit 1
}
set root [late $root_pin]
row "root, clk port to the trunk" 1 $root $root $root

# Top tree, trunk to each slice pin
# A slice pin is measured at its first cell inside the slice.
set slice_pins {}
foreach instance $slices {
    set leaves [get_pins -of_objects [get_nets $instance/clk]]
    lassign [span $leaves] count earliest latest
    dict set slice_pins $instance $latest
    row "top tree to $instance/clk" $count $earliest $latest [expr {$latest - $root}] "" $limit_top
}

# Slice trees, slice pin to each sink
foreach instance $slices {
    set pin_arrival [dict get $slice_pins $instance]
    lassign [span [dict get $sinks [list clk $instance]]] count earliest latest
    set inside [expr {$latest - $pin_arrival}]
    row "$instance tree" $count [expr {$earliest - $pin_arrival}] $inside $inside "" $limit_slice
}

# Register window inside each slice, SRAM clock pins apart
# The skew budget gives the spread of a slice's registers a share of its own,
# and the SRAMs, whose clocks are placed on purpose, are shown beside it.
foreach instance $slices {
    set registers {}
    set memories {}
    foreach pin [dict get $sinks [list clk $instance]] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend memories $pin
        } else {
            lappend registers $pin
        }
    }
    lassign [span $registers] count earliest latest
    row "$instance register window" $count $earliest $latest [expr {$latest - $earliest}] "" $limit_window
    lassign [span $memories] count earliest latest
    row "$instance SRAM clock pins" $count $earliest $latest [expr {$latest - $earliest}]
}

# Spine registers and divider
lassign [span [dict get $sinks {clk top}]] count earliest latest
row "spine registers on clk" $count $earliest $latest $latest
lassign [span $sources] count earliest latest
row "divider register (clock source)" $count $earliest $latest $latest

# Spare flops of both levels, already inside the rows above
if {[llength $spare_flops]} {
    lassign [span $spare_flops] count earliest latest
    row "spare flops, both levels" $count $earliest $latest $latest
}

# Port registers of each interface, by their mean late arrival
# The constraints' reference register sits at the mean of early and late
# arrival, which is logged beside each row.
foreach {interface patterns clock} {ingest in_* clk request req_* clk gather out_* clk AXI axi_* axi_clk} {
    set pins [port_registers $patterns $clock]
    if {![llength $pins]} {
        puts "FAIL no $clock registers next to the $interface ports ($patterns)"
        incr failed
        continue
    }
    lassign [span $pins] count earliest latest
    set late_mean [mean [lmap pin $pins {late $pin}]]
    set middle_mean [mean [lmap pin $pins {expr {([late $pin] + [get_property $pin arrival_min_rise]) / 2}}]]
    if {$insertion_corner} {
        row "$interface port registers, mean" $count $earliest $latest $late_mean \
            [expr {[dict get $figures $clock] - $limit_port}]
    } else {
        row "$interface port registers, mean" $count $earliest $latest $late_mean
    }
    puts [format "clock: %s port registers on %s, mean of early and late %.1f ps" $interface $clock $middle_mean]
}

# Insertion window and skew through both levels
dict for {clock figure} $figures {
    set all [sinks_of $clock]
    lassign [span $all] count earliest latest
    if {$insertion_corner} {
        row "$clock insertion, both levels" $count $earliest $latest $latest "" $figure
        row "$clock earliest sink, both levels" $count $earliest $latest $earliest [expr {$figure - $limit_skew}]
    } else {
        row "$clock insertion, both levels" $count $earliest $latest $latest
    }
    row "$clock skew, both levels" $count $earliest $latest [expr {$latest - $earliest}] "" $limit_skew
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
