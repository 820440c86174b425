# Neighbours' clock arrival

# Arrival at the neighbours' registers, ps with the late derate
# The PE array's tree sets the SS figures. The TT and FF figures scale them as
# this block's own port registers scale between the corners (0.771 and 0.643
# for clk, 0.745 and 0.602 for axi_clk), and the integration notes give them
# to chip integration.
set neighbour_arrival {
    slow {clk 646 axi_clk 765}
    typical {clk 498 axi_clk 570}
    fast {clk 415 axi_clk 461}
}

# Name the corner of a scene as slow, typical or fast
# A session of one corner may name its scene "default", so the corner
# variables of the sign-off, the flat timing and the flow gate name it there.
proc neighbour_corner {scene} {
    set names [list $scene]
    foreach variable {SIGNOFF_ROLE SIGNOFF_CORNER FLAT_CORNER GATE_CORNER} {
        if {[info exists ::env($variable)]} {
            lappend names $::env($variable)
        }
    }
    foreach name $names {
        switch -regexp -nocase -- $name {
            {^(ss|slow)$} { return slow }
            {^(tt|typ|typical)$} { return typical }
            {^(ff|fast)$} { return fast }
        }
    }
    error "neighbour_corner: no corner figure for scene $scene"
}

# Late arrival of a clock's rising edge at a register, by scene
# The sign-off's timer and the layout tool differ in what the port budget
# helpers expose, so the arrival is read with whichever of their procs exists.
proc reference_arrivals {clock pin} {
    set found {}
    if {[llength [info commands ::clock_arrival::edges]]} {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key name scene edge
            if {$name eq $clock && $edge eq "rise"} {
                lappend found $scene [sta::time_sta_ui $time]
            }
        }
        return $found
    }
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            lappend found $scene [expr {$late - $rise}]
        }
    }
    return $found
}

# Offsets of the neighbours' arrival from the reference register
# Returns the offset at the corner of latest arrival, which the maximum delays
# take, and at the corner of earliest arrival, which the minimum delays take.
# Before the tree the clocks are ideal and the offsets are zero.
proc neighbour_offsets {words} {
    set clock [lindex $words 1]
    if {[llength $words] < 4} {
        return {0 0}
    }
    set pin [lindex $words 3]
    set offsets {}
    foreach {scene late} [reference_arrivals $clock $pin] {
        set figure [dict get $::neighbour_arrival [neighbour_corner $scene] $clock]
        lappend offsets [list $late [expr {$figure - $late}]]
        puts [format "neighbour_clocks: %s at %s, reference %.1f ps, neighbours %.1f ps, offset %.1f ps" \
            $clock $scene $late $figure [expr {$figure - $late}]]
    }
    if {![llength $offsets]} {
        error "neighbour_offsets: no rising $clock arrival at [get_full_name $pin]"
    }
    set ranked [lsort -real -index 0 $offsets]
    return [list [lindex $ranked end 1] [lindex $ranked 0 1]]
}

# Port delays against the neighbours' arrival
# A later neighbour launches later and captures later, so an input's maximum
# delay grows by the offset and an output's minimum delay falls by it. An
# earlier one moves the input's minimum and the output's maximum instead. The
# other two delays keep the budget, which errs on the safe side.
proc neighbour_input_delay {words offsets budget ports} {
    lassign $offsets late early
    set_input_delay {*}$words -max [expr {$budget + max(0.0, $late)}] $ports
    set_input_delay {*}$words -min [expr {min(0.0, $early)}] $ports
}
proc neighbour_output_delay {words offsets budget ports} {
    lassign $offsets late early
    set_output_delay {*}$words -max [expr {$budget + max(0.0, -$late)}] $ports
    set_output_delay {*}$words -min [expr {min(0.0, -$early)}] $ports
}
