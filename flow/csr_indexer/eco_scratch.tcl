# csr_indexer ECO scratch routing

source $env(COMMON_DIR)/stage.tcl
source $env(FLOW_DIR)/eco_wires.tcl
set scratch [file join $env(BUILD_DIR) scratch]
set_thread_count $env(THREADS)

# Read the patched design from its DEF
# A session started from the DEF keeps nothing of the database's routing state.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [stage_file 7_patch def]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bottom_layer M2
set top_layer M5
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Find the patch nets
set patch_nets [read_patch_nets [file join $env(BUILD_DIR) patch_nets.txt]]
set patch {}
foreach net [$block getNets] {
    set name [plain_name [$net getName]]
    if {[dict exists $patch_nets $name]} {
        dict set patch $name $net
    }
}
foreach name [dict keys $patch_nets] {
    if {![dict exists $patch $name]} {
        error "eco_scratch: patch net $name is not in the design"
    }
    if {[[dict get $patch $name] isSpecial] || [[dict get $patch $name] getWire] ne "NULL"} {
        error "eco_scratch: patch net $name is special or still wired"
    }
}
puts "eco_scratch: [dict size $patch] patch nets"

# Check that every patch pin is reachable at or below the top routing layer
set high_pins {}
dict for {name net} $patch {
    foreach iterm [$net getITerms] {
        set boxes [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]
        if {[lowest_level $boxes] > $top_level} {
            lappend high_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[lowest_level [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]] > $top_level} {
            lappend high_pins [$bterm getName]
        }
    }
}
if {[llength $high_pins]} {
    error "eco_scratch: patch pins out of reach on $bottom_layer to $top_layer: $high_pins"
}

# Sort the patch nets by what they had at the start
# A net that lost pins is cut back from them first. A net with new pins then
# keeps what is left of its start wiring, and a branch net takes the new pins
# to one segment of it (the anchor), so that none of its wires move; a net
# without new pins keeps it alone. Nets that had no wiring, and nets whose
# wiring cannot be cut back, are routed whole, which a net with wiring above
# the top layer must not need.
set start [read_net_blocks [file join $scratch start_wires.txt]]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name [$inst getName]] $inst
}
set whole {}
set extended {}
set kept {}
dict for {name net} $patch {
    set pins [lmap iterm [$net getITerms] {list [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName]}]
    set ports [lmap bterm [$net getBTerms] {plain_name [$bterm getName]}]
    if {![dict exists $start $name]} {
        dict set whole $name $net
        continue
    }
    set start_pins {}
    set start_ports {}
    set start_ops {}
    foreach line [dict get $start $name] {
        switch [lindex $line 0] {
            pin {
                lappend start_pins [lrange $line 1 2]
            }
            port {
                lappend start_ports [lindex $line 1]
            }
            default {
                lappend start_ops $line
            }
        }
    }
    set lost [lmap pin $start_pins {expr {$pin in $pins ? [continue] : $pin}}]
    set lost_ports [lmap port $start_ports {expr {$port in $ports ? [continue] : $port}}]
    set added [lmap pin $pins {expr {$pin in $start_pins ? [continue] : $pin}}]
    set added_ports [lmap port $ports {expr {$port in $start_ports ? [continue] : $port}}]
    set base_ops $start_ops
    if {[llength $start_ops] && [llength $lost] && ![llength $lost_ports]} {
        set lost_boxes {}
        set kept_boxes {}
        foreach pin $start_pins {
            set iterm [[dict get $instances [lindex $pin 0]] findITerm [lindex $pin 1]]
            if {$pin in $lost} {
                lappend lost_boxes {*}[pin_boxes $iterm]
            } else {
                lappend kept_boxes {*}[pin_boxes $iterm]
            }
        }
        set result [trim_lost_pins $start_ops $lost_boxes $kept_boxes]
        if {$result eq ""} {
            set base_ops {}
        } else {
            lassign $result base_ops cut_layers
            set high [lmap layer $cut_layers {
                expr {[[$tech findLayer $layer] getRoutingLevel] > $top_level ? $layer : [continue]}
            }]
            if {[llength $high]} {
                error "eco_scratch: $name loses wiring on $high with the pins it lost"
            }
            puts "eco_scratch: $name cut back from [llength $lost] lost pins on [join $cut_layers { }]"
        }
    } elseif {[llength $lost_ports]} {
        set base_ops {}
    }
    if {![llength $base_ops] || [llength $added_ports]} {
        set high [upper_layers $start_ops $top_level]
        if {[llength $high]} {
            error "eco_scratch: $name is routed whole, but had wiring on $high at the start"
        }
        dict set whole $name $net
    } elseif {[llength $added]} {
        dict set extended $name [list $net $base_ops $added]
    } else {
        if {![llength $lost]} {
            puts "eco_scratch: patch net $name has the pins it had at the start, and keeps its start wiring"
        }
        dict set kept $name $base_ops
    }
}
puts "eco_scratch: [dict size $whole] nets routed whole, [dict size $extended] nets extended from their start wiring,\
    [dict size $kept] kept with their start wiring or part of it"

# Hold every other net as special wiring
# The router moves regular wires of other nets to make way, whatever their
# status, but never a special net.
dict for {name start_ops} $kept {
    encode_wire [dict get $patch $name] $start_ops
    hold_net [dict get $patch $name]
}
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [plain_name [$net getName]]]} {
        continue
    }
    incr boxes [hold_net $net]
    incr held
}
puts "eco_scratch: $held nets held as special wiring, $boxes shapes"

# Give each extended net a branch net from its new pins to its anchor
# The anchor is the start segment on the routing layers nearest to the new
# pins. It leaves the held wiring and becomes the branch's pin, and the start
# wiring meets the branch there once the two are spliced.
set branches {}
dict for {name entry} $extended {
    lassign $entry net start_ops added
    encode_wire $net $start_ops
    set x 0.0
    set y 0.0
    set moved {}
    foreach iterm [$net getITerms] {
        set pin [list [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
        if {$pin in $added} {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $added]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $added]}]
            lappend moved $iterm
        }
    }
    set anchor {}
    set best 1e18
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer x1 y1 x2 y2
        if {$kind ne "box" || [$layer getRoutingLevel] < $bottom_level || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        if {max($x2 - $x1, $y2 - $y1) < 4 * [$layer getWidth]} {
            continue
        }
        set distance [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
        if {$distance < $best} {
            set best $distance
            set anchor $shape
        }
    }
    if {$anchor eq ""} {
        error "eco_scratch: $name has no start segment on $bottom_layer to $top_layer to branch from"
    }
    hold_net $net $anchor
    set index [dict size $branches]
    set branch [odb::dbNet_create $block eco_scratch_branch_$index]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $branch
    }
    set port [odb::dbBTerm_create $branch eco_scratch_anchor_$index]
    $port setSigType SIGNAL
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    lassign $anchor kind layer x1 y1 x2 y2
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    dict set branches $name [list $branch $start_ops $anchor]
    puts [format "eco_scratch: %s branches from %s (%.3f %.3f) (%.3f %.3f) um to %d new pins" $name [$layer getName] \
        {*}[lmap edge [lrange $anchor 2 5] {ord::dbu_to_microns $edge}] [llength $moved]]
}
set held_shapes [special_shapes $block]

# Route the patch nets on M2 to M5
# M6 and above carry the top's long routes, the clock trunk and the grid,
# and stay as released. Pin access on M1 is left to the router. Antennas are
# cured with metal bridges alone, because a metal-only change adds no diode.
set cells [llength [$block getInsts]]
set nets [llength [$block getNets]]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -congestion_report_file [file join $scratch congestion.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
    -output_drc [file join $scratch drc.rpt] -verbose 1

# Check that the router added no cell and left the held wiring as it was
if {[llength [$block getInsts]] != $cells || [llength [$block getNets]] != $nets} {
    error "eco_scratch: the router added cells or nets"
}
if {[special_shapes $block] ne $held_shapes} {
    error "eco_scratch: the router changed held special wiring"
}
puts "eco_scratch: no cell added, held wiring unchanged"

# Count unrouted nets and router violations
set unrouted {}
dict for {name net} $whole {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
dict for {name entry} $branches {
    if {[[lindex $entry 0] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# Sort the router's violations
# Those between an extended net and its own branch, or among held shapes,
# come from splitting one net in two here and are gone once the two are
# spliced. The spliced database is checked in full by the splice session,
# which stops on any violation, so the count here is for the record.
set owner {}
dict for {name entry} $branches {
    set parent [[lindex [dict get $extended $name] 0] getName]
    dict set owner $parent $parent
    dict set owner [[lindex $entry 0] getName] $parent
}
set new_boxes {}
foreach net [concat [dict values $whole] [lmap entry [dict values $branches] {lindex $entry 0}]] {
    if {[$net getWire] ne "NULL"} {
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set handle [open [file join $scratch drc.rpt]]
set text [read $handle]
close $handle
set violations 0
set own 0
set fixed 0
foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp -line {srcs:(.*)$} $record -> sources]
        || ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $record -> x1 y1 x2 y2]} {
        error "eco_scratch: unparsed violation in the router's report: $record"
    }
    lassign [lmap edge [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $edge}] x1 y1 x2 y2
    set touches 0
    foreach box $new_boxes {
        lassign $box left bottom right top
        if {$left <= $x2 && $x1 <= $right && $bottom <= $y2 && $y1 <= $top} {
            set touches 1
            break
        }
    }
    set parents [lsort -unique [lmap source $sources {
        set source [string range $source 4 end]
        expr {[dict exists $owner $source] ? [dict get $owner $source] : "other:$source"}
    }]]
    if {!$touches} {
        incr fixed
    } elseif {[llength $parents] == 1 && ![string match other:* [lindex $parents 0]]} {
        incr own
    } else {
        incr violations
    }
}
puts "eco_scratch: [llength $unrouted] unrouted patch nets, router violations: $violations at new wiring,\
    $own between extended nets and their branches, $fixed among held shapes"
if {[llength $unrouted]} {
    error "eco_scratch: unrouted [lsort $unrouted]"
}

# Write the patch nets' wiring for the splice
# An extended net's wiring is its start wiring followed by its branch.
set handle [open [file join $scratch patch_wires.txt] w]
puts $handle "# Patch net wiring routed in the ECO scratch session, written by flow/csr_indexer/eco_scratch.tcl"
set steps 0
set trimmed 0
foreach name [lsort [dict keys $patch]] {
    puts $handle "net $name"
    if {[dict exists $kept $name]} {
        set ops {}
        puts $handle "wire start"
        puts $handle [join [dict get $kept $name] \n]
    } elseif {[dict exists $branches $name]} {
        lassign [dict get $branches $name] branch start_ops anchor
        lassign [trim_anchor [wire_ops [$branch getWire]] $anchor] ops dropped
        incr trimmed $dropped
        puts $handle "wire start"
        puts $handle [join $start_ops \n]
        puts $handle "wire branch"
    } else {
        set wire [[dict get $patch $name] getWire]
        set ops [expr {$wire eq "NULL" ? {} : [wire_ops $wire]}]
        puts $handle "wire routed"
    }
    foreach line $ops {
        puts $handle $line
    }
    incr steps [llength $ops]
    puts $handle "end"
}
close $handle
puts "eco_scratch: wrote [file join $scratch patch_wires.txt], $steps wire steps, $trimmed branch paths on anchors cut back"
write_def [file join $scratch scratch.def]
