# ECO wiring procedures

# Net names without DEF escapes
# A design read from DEF keeps the escapes in its names, one read from a
# database does not, so names are matched without them.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc read_patch_nets {path} {
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            dict set names [plain_name $line] 1
        }
    }
    close $handle
    if {![dict size $names]} {
        error "eco: $path lists no nets"
    }
    return $names
}

# Shapes of a wire: segments and patches as boxes, vias at their origin
proc wire_shapes {wire} {
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Every special box, by net, in one sorted text
proc special_shapes {block} {
    set lines {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend lines "[$net getName] via [$via getName] [$box getViaXY]"
                } else {
                    lappend lines "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
    }
    return [join [lsort $lines] \n]
}

# Decoder operation codes
set ::wire_opcodes {path junction short vwire point point_ext via techvia rect iterm bterm rule end}

# A wire as text, one encoder step a line
# Points and vias carry the decoder's junction id, which later branches name.
proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lines {}
    while {1} {
        set op [lindex $::wire_opcodes [$decoder next]]
        switch $op {
            path {
                set line "path [[$decoder getLayer] getName] [$decoder getWireType]"
            }
            junction - short - vwire {
                set line "$op [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
            }
            point {
                set line "point [$decoder getPoint] [$decoder getJunctionId]"
            }
            point_ext {
                set line "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
            }
            via {
                set line "via [[$decoder getVia] getName] [$decoder getJunctionId]"
            }
            techvia {
                set line "techvia [[$decoder getTechVia] getName] [$decoder getJunctionId]"
            }
            rect {
                set line "rect [$decoder getRect]"
            }
            iterm {
                set iterm [$decoder getITerm]
                set line "iterm [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
            }
            bterm {
                set line "bterm [plain_name [[$decoder getBTerm] getName]]"
            }
            rule {
                set rule [$decoder getRule]
                set line "rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
            }
            end {
                break
            }
            default {
                error "eco: unknown wire operation in [[$wire getNet] getName]"
            }
        }
        lappend lines $line
    }
    return $lines
}

# Blocks of "net NAME" ... "end" lines, by net
proc read_net_blocks {path} {
    set handle [open $path]
    set blocks {}
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {[lindex $line 0] eq "net"} {
            set name [lindex $line 1]
            set lines {}
        } elseif {$line eq "end"} {
            dict set blocks $name $lines
        } else {
            lappend lines $line
        }
    }
    close $handle
    return $blocks
}

# Encode a net's wiring step by step
# Each "wire" line starts the steps of another decoded wire, whose junction
# ids are mapped to the ids that this encoder gives the same points and vias.
# The steps that a decoder must read back are returned.
proc find_rule {name layer} {
    set rule [[ord::get_db_block] findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        error "eco: no rule $name"
    }
    return [$rule getLayerRule [[[ord::get_db] getTech] findLayer $layer]]
}
proc encode_wire {net ops} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    set space 0
    set expected {}
    set count [llength $ops]
    for {set index 0} {$index < $count} {incr index} {
        set fields [list {*}[lindex $ops $index]]
        set rule {}
        set rule_fields {}
        if {[lindex $ops [expr {$index + 1}] 0] eq "rule"} {
            incr index
            set rule_fields [list {*}[lindex $ops $index]]
            set rule [find_rule {*}[lrange $rule_fields 1 2]]
        }
        switch [lindex $fields 0] {
            wire {
                incr space
                continue
            }
            path {
                lassign $fields op layer type
                $encoder newPath [$tech findLayer $layer] $type {*}$rule
            }
            junction {
                lassign $fields op id layer type
                $encoder newPath [dict get $ids $space,$id] $type {*}$rule
                lset fields 1 [dict get $ids $space,$id]
            }
            short {
                lassign $fields op id layer type
                $encoder newPathShort [dict get $ids $space,$id] [$tech findLayer $layer] $type {*}$rule
                lset fields 1 [dict get $ids $space,$id]
            }
            vwire {
                lassign $fields op id layer type
                $encoder newPathVirtualWire [dict get $ids $space,$id] [$tech findLayer $layer] $type {*}$rule
                lset fields 1 [dict get $ids $space,$id]
            }
            point {
                lassign $fields op x y id
                dict set ids $space,$id [$encoder addPoint $x $y]
                lset fields end [dict get $ids $space,$id]
            }
            point_ext {
                lassign $fields op x y extension id
                dict set ids $space,$id [$encoder addPoint $x $y $extension 0]
                lset fields end [dict get $ids $space,$id]
            }
            via {
                lassign $fields op name id
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "eco: no via $name in the design"
                }
                dict set ids $space,$id [$encoder addVia $via]
                lset fields end [dict get $ids $space,$id]
            }
            techvia {
                lassign $fields op name id
                dict set ids $space,$id [$encoder addTechVia [$tech findVia $name]]
                lset fields end [dict get $ids $space,$id]
            }
            rect {
                $encoder addRect {*}[lrange $fields 1 4]
            }
            default {
                error "eco: [$net getName] has a wire step '$fields' that is not encoded"
            }
        }
        lappend expected $fields
        if {$rule_fields ne ""} {
            lappend expected $rule_fields
        }
    }
    $encoder end
    return $expected
}

# Lowest routing level among pin boxes
proc lowest_level {boxes} {
    set lowest 99
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            set lowest [expr {min($lowest, [$layer getRoutingLevel])}]
        }
    }
    return $lowest
}

# Routing layers above the top one that a wiring uses, vias' top layers included
proc upper_layers {ops top_level} {
    set tech [[ord::get_db] getTech]
    set layers {}
    foreach line $ops {
        switch [lindex $line 0] {
            path {
                set layer [$tech findLayer [lindex $line 1]]
            }
            junction - short - vwire {
                set layer [$tech findLayer [lindex $line 2]]
            }
            techvia {
                set layer [[$tech findVia [lindex $line 1]] getTopLayer]
            }
            via {
                set layer [[[ord::get_db_block] findVia [lindex $line 1]] getTopLayer]
            }
            default {
                continue
            }
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

# Hold a net as special wiring
# The net takes its routed shapes, segments, vias and patches, as special
# boxes of the same geometry, less the box given as skip.
proc hold_net {net {skip {}}} {
    set wire [$net getWire]
    set count 0
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } elseif {$shape ne $skip} {
                lassign $shape kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
            incr count
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $count
}

# Cut the start wiring back from the pins that a net lost
# The wiring is read as points on layers: a segment joins its ends and a via
# its two layers. From each lost pin, a segment or via whose far end leads
# nowhere else is taken off, one after the other, and a patch goes with the
# last wire at its point. An empty string answers wiring that cannot be cut
# so, and the net is then routed whole.
proc pin_boxes {iterm} {
    return [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer box
        list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}
proc touches {node boxes} {
    lassign [split $node ,] layer x y
    foreach box $boxes {
        lassign $box box_layer x1 y1 x2 y2
        if {$box_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}
proc trim_lost_pins {ops lost_boxes kept_boxes} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]

    # Split the wiring into its paths
    set groups {}
    set group {}
    foreach line [concat $ops [list {path}]] {
        if {[lindex $line 0] in {path junction short vwire} && [llength $group]} {
            lappend groups $group
            set group {}
        }
        lappend group $line
    }

    # Read each path as a segment, a via or a patch
    set shapes {}
    set nodes {}
    foreach group $groups {
        set layer [lindex $group 0 1]
        set steps [lrange $group 1 end]
        set kinds [lmap step $steps {lindex $step 0}]
        if {[lindex $group 0 0] ne "path"} {
            return ""
        } elseif {$kinds eq {point point}} {
            lassign [lindex $steps 0] op x1 y1
            lassign [lindex $steps 1] op x2 y2
            lappend shapes [list segment $layer $x1 $y1 $x2 $y2]
            dict set nodes $layer,$x1,$y1 1
            dict set nodes $layer,$x2,$y2 1
        } elseif {$kinds in {{point techvia} {point via}}} {
            lassign [lindex $steps 0] op x y
            set name [lindex $steps 1 1]
            set via [expr {[lindex $kinds 1] eq "techvia" ? [$tech findVia $name] : [$block findVia $name]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            lappend shapes [list via $bottom $top $x $y]
            dict set nodes $bottom,$x,$y 1
            dict set nodes $top,$x,$y 1
        } elseif {$kinds eq {point rect}} {
            lassign [lindex $steps 0] op x y
            lappend shapes [list patch $layer $x $y]
        } else {
            return ""
        }
    }

    # Join each wire to the points on it
    set ends {}
    set degree {}
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        set shape [lindex $shapes $index]
        switch [lindex $shape 0] {
            segment {
                lassign $shape kind layer x1 y1 x2 y2
                set on {}
                foreach node [dict keys $nodes $layer,*] {
                    lassign [split $node ,] node_layer x y
                    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                        lappend on $node
                    }
                }
                dict set ends $index $on
            }
            via {
                lassign $shape kind bottom top x y
                dict set ends $index [list $bottom,$x,$y $top,$x,$y]
            }
        }
    }
    dict for {index on} $ends {
        foreach node $on {
            dict incr degree $node
        }
    }

    # Take off the wires that lead only to lost pins
    set removed {}
    set frontier [lmap node [dict keys $nodes] {expr {[touches $node $lost_boxes] ? $node : [continue]}}]
    while {[llength $frontier]} {
        set node [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[touches $node $kept_boxes] || [dict get $degree $node] != 1} {
            continue
        }
        dict for {index on} $ends {
            if {$node in $on && ![dict exists $removed $index]} {
                break
            }
        }
        if {[llength [dict get $ends $index]] != 2} {
            return ""
        }
        dict set removed $index 1
        foreach other [dict get $ends $index] {
            dict incr degree $other -1
            if {$other ne $node} {
                lappend frontier $other
            }
        }
    }
    foreach node [dict keys $nodes] {
        if {[dict get $degree $node] > 0 && [touches $node $lost_boxes]} {
            return ""
        }
    }

    # Keep the rest, with the patches that still sit on a wire
    set kept {}
    set layers {}
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        set shape [lindex $shapes $index]
        if {[lindex $shape 0] eq "patch"} {
            lassign $shape kind layer x y
            set keep [expr {[dict exists $degree $layer,$x,$y] && [dict get $degree $layer,$x,$y] > 0}]
        } else {
            set keep [expr {![dict exists $removed $index]}]
        }
        if {$keep} {
            lappend kept {*}[lindex $groups $index]
        } else {
            lappend layers {*}[lrange $shape 1 [expr {[lindex $shape 0] eq "via" ? 2 : 1}]]
        }
    }
    if {![llength $kept]} {
        return ""
    }
    return [list $kept [lsort -unique $layers]]
}

# Take the branch wiring off the anchor
# The router draws wire over the port's pin, which here is the start segment
# itself, and one net would then hold the same metal twice. A branch path on
# the anchor's layer that lies inside the anchor is left out, and one that
# runs along the anchor's centre line into it is cut back to the anchor's end.
# Vias and crossing segments that meet the anchor stay.
proc trim_anchor {ops anchor} {
    lassign $anchor kind layer left bottom right top
    set half [expr {[$layer getWidth] / 2}]
    set along_x [expr {$right - $left >= $top - $bottom}]
    set centre [expr {$along_x ? ($bottom + $top) / 2 : ($left + $right) / 2}]
    set low [expr {$along_x ? $left + $half : $bottom + $half}]
    set high [expr {$along_x ? $right - $half : $top - $half}]
    set kept {}
    set dropped_ids {}
    set trimmed 0
    set group {}
    foreach line [concat $ops [list {path}]] {
        if {[lindex $line 0] in {path junction short vwire} && [llength $group]} {
            set steps [lrange $group 1 end]
            set points [lsearch -all -inline -index 0 $steps point]
            set inside [expr {[lindex $group 0 0] eq "path" && [lindex $group 0 1] eq [$layer getName]}]
            foreach step $steps {
                switch [lindex $step 0] {
                    point {
                        lassign $step op x y
                        if {$x - $half < $left || $x + $half > $right || $y - $half < $bottom || $y + $half > $top} {
                            set inside 0
                        }
                        set last [list $x $y]
                    }
                    rect {
                        lassign $step op x1 y1 x2 y2
                        lassign $last x y
                        if {$x + $x1 < $left || $x + $x2 > $right || $y + $y1 < $bottom || $y + $y2 > $top} {
                            set inside 0
                        }
                    }
                    default {
                        set inside 0
                    }
                }
            }
            set along 0
            if {!$inside && [lindex $group 0 0] eq "path" && [lindex $group 0 1] eq [$layer getName]
                && [llength $steps] == 2 && [llength $points] == 2} {
                lassign $points first second
                set axis [expr {$along_x ? 2 : 1}]
                set across [expr {$along_x ? 1 : 2}]
                if {[lindex $first $axis] == $centre && [lindex $second $axis] == $centre} {
                    set from [lindex $first $across]
                    set to [lindex $second $across]
                    if {max($from, $to) > $low && min($from, $to) < $high} {
                        set along 1
                    }
                }
            }
            if {$inside} {
                lappend dropped_ids {*}[lmap point $points {lindex $point end}]
                incr trimmed
            } elseif {$along} {
                if {min($from, $to) < $low && max($from, $to) > $high} {
                    error "eco_scratch: a branch path runs across the whole anchor"
                }
                set end [expr {min($from, $to) < $low ? $low : $high}]
                if {$from >= $low && $from <= $high} {
                    lset first $across $end
                } else {
                    lset second $across $end
                }
                lappend kept [lindex $group 0] $first $second
                incr trimmed
            } else {
                lappend kept {*}$group
            }
            set group {}
        }
        lappend group $line
    }
    foreach line $kept {
        if {[lindex $line 0] in {junction short vwire} && [lindex $line 1] in $dropped_ids} {
            error "eco_scratch: a branch path starts on wire that lies on its anchor"
        }
    }
    return [list $kept $trimmed]
}
