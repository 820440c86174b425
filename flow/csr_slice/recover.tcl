# Power recovery on routed wires

proc recover_cells_behind {net kinds} {
    set found {}
    array set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[info exists seen($inst)] || ![regexp $kinds [[$inst getMaster] getName]]} {
                continue
            }
            set seen($inst) 1
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc recover_base {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} base
    return $base
}

# Read the extracted wires
set block [ord::get_db_block]
foreach corner [sta::corners] {
    read_spef -corner [$corner name] [stage_file 5_route spef]
}

# Open an incremental global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Hold the clock network, the registers and the constant nets
# Registers keep their size and flavour so that the tree's leaf loads, and with
# them the insertion that the top balances on, stay as they are. test_mode and
# scan_en are constant in every sign-off mode, so no timed path guards their
# buffer trees against a smaller cell.
set held [recover_cells_behind [[$block findBTerm clk] getNet] {^(BUF|INV|CKINV|HB|ICG)}]
foreach port {scan_en test_mode} {
    lappend held {*}[recover_cells_behind [[$block findBTerm $port] getNet] {^(BUF|INV|HB)}]
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend held $inst
    }
}
# Cells that are dont_touch already, the spares among them, keep that state.
set held [lmap inst $held {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "recover: [llength $held] cells held"

# Swap to slower flavours and smaller sizes where slack allows
# The repair takes the whole recovery back when it ends with an endpoint a
# fraction of a ps under its aim, which happens or not by chance, and more
# often with flavour swaps, whose delay the final timing reads a little
# longer. Aimed at the setup margin itself it ended 0.1 ps under it. So the
# recovery aims at least 1 ps above the routed slack, and when it is taken
# back it runs again with sizes alone, then 1 ps further with both.
proc recover_changed {masters} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $masters $inst] || [lindex [dict get $masters $inst] 0] ne [[$inst getMaster] getName]} {
            return 1
        }
    }
    return 0
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_slack [sta::worst_slack -max]
set recover_margin [expr {max($recover_setup_margin, $routed_slack + 1.0)}]
set attempts [list \
    [list $recover_margin {}] [list $recover_margin {-skip_vt_swap}] \
    [list [expr {$recover_margin + 1.0}] {}] [list [expr {$recover_margin + 1.0}] {-skip_vt_swap}]]
foreach attempt $attempts {
    lassign $attempt margin options
    puts [format "recover: routed setup slack %.1f ps, aimed at %.1f ps %s" $routed_slack $margin $options]
    repair_timing -setup_margin $margin -recover_power 100 {*}$options
    if {[recover_changed $masters]} {
        break
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}

# Legalize the resized cells alone
set resized {}
array set moving {}
set swapped 0
foreach inst [$block getInsts] {
    lassign [dict get $masters $inst] master location orient
    set now [[$inst getMaster] getName]
    if {[recover_base $now] ne [recover_base $master] || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend resized $inst
        set moving($inst) 1
    } elseif {$now ne $master} {
        incr swapped
    }
}
puts "recover: $swapped cells changed flavour, [llength $resized] changed size or place"
set locked {}
foreach inst [$block getInsts] {
    if {![info exists moving($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again
# A flavour swap keeps every pin shape, so only the nets of resized or moved
# cells lose their wires.
set touched {}
array set rerouted {}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![info exists rerouted($net)]} {
            set rerouted($net) 1
            lappend touched $net
        }
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "recover: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [report_file 6_recover_drc.rpt] -verbose 1
