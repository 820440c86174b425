# Flat timing across both levels

set start [clock milliseconds]
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
source [file join [file dirname [info script]] flat_design.tcl]

# Slice scan inputs in the functional mode
# The top's constraints end their setup exception at the slice scan inputs,
# which are path ends only in the abstract. Flat, the same paths run through
# them, so the exception is given again with -through.
if {$mode eq "func"} {
    set_false_path -setup -through [get_pins [lmap instance $slices {string cat $instance "/scan_in[*]"}]]
}

set failed 0
set passed 0
proc judge {ok line} {
    if {$ok} {
        incr ::passed
        puts "PASS $line"
    } else {
        incr ::failed
        puts "FAIL $line"
    }
}

# Setup and hold over the whole design
set summary [open [file join $reports summary.rpt] w]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
    puts $summary $line
    judge [expr {$worst >= 0}] $line
    if {$worst < 0} {
        foreach {kind ends} [list registers [all_registers -data_pins] "output ports" [all_outputs]] {
            set missed [find_timing_paths -path_delay $side -to $ends -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $missed]} {
                set line [format "%s %s %s: %d ends at %s miss, worst %.1f ps at %s" $mode $corner $check \
                    [llength $missed] $kind [get_property [lindex $missed 0] slack] \
                    [get_full_name [get_property [lindex $missed 0] endpoint]]]
                puts "flat: $line"
                puts $summary $line
            }
        }
    }
}

# Worst setup and hold from each group of the top's input ports
foreach group {req_* out_ready* in_* axi_* scan_in*} {
    set ports [get_ports -quiet -filter "direction == input" $group]
    if {![llength $ports]} {
        continue
    }
    foreach {check side} {setup max hold min} {
        set path [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $path]} {
            continue
        }
        set line [format "%s %s %s from %s: %.1f ps at %s" $mode $corner $check $group \
            [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
        puts "flat: $line"
        puts $summary $line
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > [file join $reports hold.rpt]
puts "flat: timed in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Slice budgets, from the slice's own constraints
# The constraints are evaluated with stand-in commands that keep only the
# clock, its uncertainty and the port delays.
set reader [interp create -safe]
$reader eval {
    set budgets {}
    set uncertainty {setup 0 hold 0}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc get_ports {args} { return [list ports [concat {*}[lsearch -all -inline -not $args -*]]] }
    proc all_inputs {args} { return [list inputs {}] }
    proc all_outputs {args} { return [list outputs {}] }
    proc create_clock {args} {
        set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
        set ::clock_ports [lindex $args end 1]
    }
    proc set_clock_uncertainty {args} {
        foreach side {setup hold} {
            if {"-$side" in $args} {
                dict set ::uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
            }
        }
    }
    proc port_delay {direction arguments} {
        set positional {}
        set sides {max min}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            switch -- $word {
                -clock - -reference_pin { incr i }
                -max { set sides max }
                -min { set sides min }
                default { if {![string match -* $word]} { lappend positional $word } }
            }
        }
        lassign $positional delay ports
        foreach side $sides {
            lappend ::budgets [list $direction $side [expr {$delay}] $ports]
        }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
}
set slice_sdc $::env(FLAT_SLICE_SDC)
set handle [open $slice_sdc]
$reader eval [read $handle]
close $handle
set period [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]
set budgets [$reader eval {set budgets}]
set clock_ports [$reader eval {set clock_ports}]
interp delete $reader
puts "flat: slice budgets from $slice_sdc, period $period ps, [llength $budgets] port delays"

# Slice pins by direction
set slice_inputs {}
set slice_outputs {}
foreach instance $slices {
    foreach pin [get_pins $instance/*] {
        set name [get_name $pin]
        if {$name in $clock_ports} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            dict lappend slice_inputs $instance $pin
        } else {
            dict lappend slice_outputs $instance $pin
        }
    }
}

# Worst paths into and out of each slice
set paths [open [file join $reports boundary.rpt] w]
puts [format "%-9s %-4s %-5s %8s  %s" slice way check slack "startpoint -> endpoint"]
puts $summary [format "%-9s %-4s %-5s %8s  %s" slice way check slack "startpoint -> endpoint"]
foreach instance $slices {
    foreach {way pins} [list in [dict get $slice_inputs $instance] out [dict get $slice_outputs $instance]] {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                set line [format "%-9s %-4s %-5s %8s  %s" $instance $way $check - "no timed path"]
                puts $line
                puts $summary $line
                continue
            }
            set worst [lindex $ends 0]
            set slack [get_property $worst slack]
            set line [format "%-9s %-4s %-5s %8.1f  %s -> %s" $instance $way $check $slack \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            puts $line
            puts $summary $line
            with_output_to_variable text [list report_checks -through $pins -path_delay $side \
                -format full_clock_expanded -digits 1]
            puts $paths "$instance $way $check"
            puts $paths $text
        }
    }
}
close $paths

# Budget of a slice pin on one side; the last delay that names the port wins
proc budget_of {name direction side} {
    set found {}
    foreach entry $::budgets {
        lassign $entry entry_direction entry_side delay ports
        if {$entry_direction ne $direction || $entry_side ne $side} {
            continue
        }
        lassign $ports kind patterns
        if {$kind eq "inputs" || $kind eq "outputs"} {
            set found $delay
            continue
        }
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                set found $delay
            }
        }
    }
    return $found
}

# Clock arrival at each slice's mean register
# As the slice was closed, its port delays count from its register nearest
# the mean of early and late arrival. Each side below takes that register's
# early or late arrival, whichever favours the port, so a miss here is a miss
# under either reading.
# Spare flops are left out by name, because that register stands for the
# slice's port registers and a spare flop has no data path. A register clock
# pin that no clock reaches has no finite arrival, so it fails the check and
# stays out of the mean.
set sram_cells $::env(FLAT_MACROS)
set arrivals {}
set unclocked {}
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance ni $slices || [get_property [get_cells -of_objects $pin] ref_name] in $sram_cells} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![llength [get_property $pin clocks]] || !(abs($late) < 1e20 && abs($early) < 1e20)} {
        lappend unclocked $name
        continue
    }
    if {[regexp {/spare_\d+_[^/]*/[^/]+$} $name]} {
        incr spares
        continue
    }
    dict lappend arrivals $instance [list [expr {($late + $early) / 2}] $late $early $name]
}
if {[llength $unclocked]} {
    judge 0 "[llength $unclocked] register clock pins in the slices reached by no clock, first [join [lrange $unclocked 0 3] {, }]"
}
puts "flat: $spares spare flops in the slices left out of the mean register"
set reference {}
foreach instance $slices {
    if {![dict exists $arrivals $instance]} {
        judge 0 "$instance has no clocked register for its mean"
        exit 1
    }
    set entries [dict get $arrivals $instance]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    set ranked [lsort -real -index 0 [lmap entry $entries {
        list [expr {abs([lindex $entry 0] - $mean)}] {*}[lrange $entry 1 end]
    }]]
    lassign [lindex $ranked 0] offset late early name
    dict set reference $instance [list $late $early]
    puts [format "flat: %s mean register %s, late %.1f ps, early %.1f ps, of %d" \
        $instance $name $late $early [llength $entries]]
}

# Every slice pin against its budget
# Each pin is measured at its leaf pin inside the slice (the port buffer), so
# the short wire between that pin and the boundary counts against the budget.
# A pin that the mode holds constant or excludes has no figure on that side.
set table [open [file join $reports budgets.rpt] w]
puts $table [format "%-9s %-22s %-6s %-5s %8s %8s %8s" slice pin side check budget flat margin]
set worst_margin {}
set untimed 0
set missing 0
foreach instance $slices {
    lassign [dict get $reference $instance] late early
    foreach {direction pins} [list input [dict get $slice_inputs $instance] output [dict get $slice_outputs $instance]] {
        foreach pin $pins {
            set name [get_name $pin]
            set leaves [get_pins -quiet -of_objects [get_nets $instance/$name]]
            if {![llength $leaves]} {
                judge 0 "$instance/$name has no leaf pin inside the slice"
                continue
            }
            foreach {check side} {setup max hold min} {
                set values {}
                foreach leaf $leaves {
                    foreach edge {rise fall} {
                        set arrival [get_property $leaf arrival_${side}_$edge]
                        set slack [get_property $leaf slack_${side}_$edge]
                        if {$direction eq "input" && abs($arrival) < 1e20} {
                            lappend values $arrival
                        }
                        if {$direction eq "output" && abs($arrival) < 1e20 && abs($slack) < 1e20} {
                            lappend values [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
                        }
                    }
                }
                if {![llength $values]} {
                    incr untimed
                    continue
                }
                set budget [budget_of $name $direction $side]
                if {$budget eq ""} {
                    incr missing
                    judge 0 "$instance/$name has no $side delay in $slice_sdc"
                    continue
                }
                # Flat figure in the terms of the slice's port delay
                if {$direction eq "input" && $side eq "max"} {
                    set flat [expr {[tcl::mathfunc::max {*}$values] - $late}]
                    set margin [expr {$budget - $flat}]
                } elseif {$direction eq "input"} {
                    set flat [expr {[tcl::mathfunc::min {*}$values] - $early}]
                    set margin [expr {$flat - $budget}]
                } elseif {$side eq "max"} {
                    set required [tcl::mathfunc::min {*}$values]
                    set flat [expr {$period + $early - [dict get $uncertainty setup] - $required}]
                    set margin [expr {$budget - $flat}]
                } else {
                    set required [tcl::mathfunc::max {*}$values]
                    set flat [expr {$late + [dict get $uncertainty hold] - $required}]
                    set margin [expr {$flat - $budget}]
                }
                set group [regsub {\[\d+\]$} $name {}]
                set key [list $instance $group $direction $check]
                if {![dict exists $worst_margin $key] || $margin < [lindex [dict get $worst_margin $key] 0]} {
                    dict set worst_margin $key [list $margin $name $budget $flat]
                }
                puts $table [format "%-9s %-22s %-6s %-5s %8.1f %8.1f %8.1f" $instance $name $direction $check $budget $flat $margin]
            }
        }
    }
}
close $table

# Worst bit of each port group
puts [format "%-9s %-22s %-6s %-5s %8s %8s %8s" slice pin side check budget flat margin]
puts $summary [format "%-9s %-22s %-6s %-5s %8s %8s %8s" slice pin side check budget flat margin]
set interfaces {}
dict for {key entry} $worst_margin {
    lassign $key instance group direction check
    lassign $entry margin name budget flat
    set line [format "%-9s %-22s %-6s %-5s %8.1f %8.1f %8.1f" $instance $name $direction $check $budget $flat $margin]
    puts $summary $line
    judge [expr {$margin >= 0}] $line
    set interface [list [lindex [split $group _] 0] $check]
    if {![dict exists $interfaces $interface] || $margin < [lindex [dict get $interfaces $interface] 0]} {
        dict set interfaces $interface [list $margin $instance/$name $budget]
    }
}

# Worst margin of each interface over all slices
foreach interface [lsort [dict keys $interfaces]] {
    lassign $interface prefix check
    lassign [dict get $interfaces $interface] margin name budget
    set line [format "flat: interface %-5s %-5s margin %7.1f ps at %s, budget %.1f ps" \
        ${prefix}_* $check $margin $name $budget]
    puts $line
    puts $summary $line
}
puts "flat: $untimed pin sides untimed in $mode (held constant or under an exception), $missing without a budget"
close $summary

puts "flat: $mode $corner done in [expr {([clock milliseconds] - $start) / 1000.0}] s"
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
