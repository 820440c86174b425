# Scan chain order by clock leaf

proc scan_center {inst} {
    global scan_centers
    if {![info exists scan_centers($inst)]} {
        set box [$inst getBBox]
        set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set scan_centers($inst) [list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] \
            [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]]
    }
    return $scan_centers($inst)
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Trace one chain back from its scan output
# Buffers and inverters on the way are passed through. The result holds the
# flops in shift order, the net on the first flop's SI, the tail and the
# inverters between the tail and the port and between scan_in and the first
# flop. The tail is the pin that joins the output path to the first net that
# it shares with other loads, or else to the last flop's QN net, because only
# the part of the path below that pin may move to another flop.
proc scan_chain_trace {in_port out_port} {
    set block [ord::get_db_block]
    set sink [$block findBTerm $out_port]
    if {$sink eq "NULL"} {
        error "scan order: no port $out_port"
    }
    set net [$sink getNet]
    set flops {}
    set tail NULL
    set inverters 0
    set head_inverters 0
    while {1} {
        if {$net eq "NULL"} {
            error "scan order: chain $in_port to $out_port is open"
        }
        set port 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $in_port} {
                set port 1
            }
        }
        if {$port} {
            break
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan order: net [$net getName] on chain $in_port has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$tail eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            set tail $sink
            set tail_inverters $inverters
        }
        if {[scan_is_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
            if {$tail eq "NULL"} {
                set tail $sink
                set tail_inverters $inverters
            }
            set head_net [[$inst findITerm SI] getNet]
            set flops [linsert $flops 0 $inst]
            set sink [$inst findITerm SI]
            set net [$sink getNet]
            set head_inverters 0
            continue
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            error "scan order: [$inst getName] ($master) on chain $in_port is no buffer"
        }
        if {[string match INV* $master]} {
            incr inverters
            incr head_inverters
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
    if {![llength $flops]} {
        error "scan order: chain $in_port holds no flop"
    }
    return [dict create flops $flops head $head_net tail $tail \
        inverters [expr {$tail_inverters + $head_inverters}]]
}

# Clock arrival of each flop at the fast corner
proc scan_clock_arrivals {flops} {
    set arrivals [dict create]
    foreach inst $flops {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$pin eq "NULL" || $pin eq ""} {
            dict set arrivals [$inst getName] 0.0
            continue
        }
        dict set arrivals [$inst getName] [get_property $pin arrival_min_rise]
    }
    return $arrivals
}

# Order the flops of one chain
# Flops are grouped by the net on their clock pin. The groups are walked from
# the chain's entry, west along the lower half of the chain's flops and back
# east along the upper half, and each group is entered at the flop nearest to
# the last exit and crossed by nearest neighbour. A hop into a group clocked
# more than hold_allowance later than the one it leaves costs hold buffers at
# the fast corner, so it is weighed as hold_weight um per ps of excess.
# Falling-edge flops keep their places at the end. With axis y the chain
# runs north along its west half and back south along its east half instead.
# Given an exit point, the chain ends in the group nearest to it, because the
# hold weight can leave a far group for last, whose long wire to the scan
# output then misses setup in func.
proc scan_chain_order {flops entry arrivals {axis x} {exit {}} {hold_allowance 10.0} {hold_weight 2.0}} {
    set walk [expr {$axis eq "x" ? 0 : 1}]
    set across [expr {1 - $walk}]
    set rising {}
    set falling {}
    foreach inst $flops {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    if {![llength $rising]} {
        return $flops
    }

    # Group by clock net
    set groups [dict create]
    foreach inst $rising {
        set net [[$inst findITerm CLK] getNet]
        set key [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend groups $key $inst
    }

    # Place and mean arrival of each group, and the chain's middle height
    set heights {}
    set info [dict create]
    dict for {key members} $groups {
        set x 0.0
        set y 0.0
        set arrival 0.0
        foreach inst $members {
            lassign [scan_center $inst] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
            set arrival [expr {$arrival + [dict get $arrivals [$inst getName]]}]
        }
        set count [llength $members]
        dict set info $key y [expr {($across ? $y : $x) / $count}]
        dict set info $key arrival [expr {$arrival / $count}]
        lappend heights [expr {($across ? $y : $x) / $count}]
    }
    set heights [lsort -real $heights]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]

    # Walk the lower half west, then the upper half east
    set lower {}
    set upper {}
    dict for {key members} $groups {
        if {[dict get $info $key y] < $middle} {
            lappend lower $key
        } else {
            lappend upper $key
        }
    }
    set last {}
    if {[llength $exit]} {
        set last_distance {}
        foreach key $upper {
            foreach inst [dict get $groups $key] {
                set distance [scan_distance $exit [scan_center $inst]]
                if {$last_distance eq "" || $distance < $last_distance} {
                    set last $key
                    set last_distance $distance
                }
            }
        }
        set upper [lsearch -all -inline -not -exact $upper $last]
    }
    set point $entry
    set arrival {}
    set order {}
    set directions [expr {$axis eq "x" ? {-1 1} : {1 -1}}]
    foreach {half direction} [list $lower [lindex $directions 0] $upper [lindex $directions 1] \
        [expr {$last eq "" ? {} : [list $last]}] 0] {
        while {[llength $half]} {
            set best {}
            set best_cost {}
            foreach key $half {
                set nearest {}
                set nearest_distance {}
                foreach inst [dict get $groups $key] {
                    set distance [scan_distance $point [scan_center $inst]]
                    if {$nearest_distance eq "" || $distance < $nearest_distance} {
                        set nearest $inst
                        set nearest_distance $distance
                    }
                }
                set cost $nearest_distance
                set step [expr {([lindex [scan_center $nearest] $walk] - [lindex $point $walk]) * $direction}]
                if {$step < 0} {
                    set cost [expr {$cost - $step}]
                }
                if {$arrival ne ""} {
                    set late [expr {[dict get $info $key arrival] - $arrival - $hold_allowance}]
                    if {$late > 0} {
                        set cost [expr {$cost + $hold_weight * $late}]
                    }
                }
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $key $nearest]
                    set best_cost $cost
                }
            }
            lassign $best key inst
            set half [lsearch -all -inline -not -exact $half $key]

            # Cross the group by nearest neighbour
            set left [lsearch -all -inline -not -exact [dict get $groups $key] $inst]
            lappend order $inst
            set point [scan_center $inst]
            while {[llength $left]} {
                set nearest {}
                set nearest_distance {}
                foreach other $left {
                    set distance [scan_distance $point [scan_center $other]]
                    if {$nearest_distance eq "" || $distance < $nearest_distance} {
                        set nearest $other
                        set nearest_distance $distance
                    }
                }
                set left [lsearch -all -inline -not -exact $left $nearest]
                lappend order $nearest
                set point [scan_center $nearest]
            }
            set arrival [dict get $info $key arrival]
        }
    }
    return [concat $order $falling]
}

# Connect a chain in a new order
# The first flop takes the old head net and the last flop's QN net feeds the
# old tail. Buffers and inverters left without loads are removed.
proc scan_chain_connect {chain flops} {
    set block [ord::get_db_block]
    set head [dict get $chain head]
    set tail [dict get $chain tail]
    set freed {}
    foreach inst $flops {
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net ne "NULL" && $net ne $head} {
            lappend freed $net
        }
        $si disconnect
    }
    set source $head
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$inst getName].scan_q]
            [$inst findITerm QN] connect $source
        }
    }
    set old [$tail getNet]
    if {$old ne $source} {
        $tail disconnect
        $tail connect $source
        lappend freed $old
    }

    # Remove buffers left without loads
    set removed 0
    while {[llength $freed]} {
        set net [lindex $freed 0]
        set freed [lrange $freed 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend freed $input
        }
    }
    return $removed
}

# Re-order chains after the clock tree
# Each entry of ports is a pair of scan input and output port names. The
# listing is written as the stitch writes it.
proc scan_reorder {ports listing_file {axis x} {style slice} {end_at_exit 0}} {
    array unset ::scan_centers
    set chains {}
    set all {}
    foreach pair $ports {
        set chain [scan_chain_trace {*}$pair]
        lappend chains $chain
        lappend all {*}[dict get $chain flops]
    }
    set arrivals [scan_clock_arrivals $all]

    set listing [open $listing_file w]
    set index 0
    foreach pair $ports chain $chains {
        set old [dict get $chain flops]
        set head [scan_driver [dict get $chain head]]
        set entry [expr {$head eq "NULL" ? [scan_center [lindex $old 0]] : [scan_center [$head getInst]]}]
        set exit {}
        if {$end_at_exit} {
            set exit [scan_center [dict get $chain tail]]
        }
        set new [scan_chain_order $old $entry $arrivals $axis $exit]

        # A chain must not end on a synchronizer's first stage
        if {[string match {*_sync.first_q*} [[lindex $new end] getName]]} {
            set new [concat [lrange $new 0 end-2] [lindex $new end] [lindex $new end-1]]
        }
        if {[llength $new] != [llength $old] || [lsort $new] ne [lsort $old]} {
            error "scan order: chain [lindex $pair 0] lost flops"
        }
        set removed [scan_chain_connect $chain $new]
        set length [llength $new]
        set inverting [expr {($length + [dict get $chain inverters]) % 2}]
        if {$style eq "top"} {
            puts $listing "chain [lindex $pair 0] [lindex $pair 1] length $length"
        } else {
            puts $listing "chain $index length $length inverting $inverting"
        }
        foreach inst $new {
            puts $listing "  [$inst getName]"
        }
        puts "scan order: chain $index, $length flops, $removed buffers removed"
        incr index
    }
    close $listing
}
