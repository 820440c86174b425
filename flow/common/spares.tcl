# Spare cell groups

proc spare_um {value} {
    return [ord::dbu_to_microns $value]
}

proc spare_dbu {value} {
    return [ord::microns_to_dbu $value]
}

# Keep-outs along the edges that hold ports
# Each edge's box runs over its pins plus the margin, as deep as the margin.
proc spare_port_keepouts {margin} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set spans [dict create]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$term getBBox]
        set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [dict create \
            west [expr {$x - [spare_um [$core xMin]]}] east [expr {[spare_um [$core xMax]] - $x}] \
            south [expr {$y - [spare_um [$core yMin]]}] north [expr {[spare_um [$core yMax]] - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        if {[dict exists $spans $edge]} {
            lassign [dict get $spans $edge] low high
            dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
        } else {
            dict set spans $edge [list $along $along]
        }
    }
    set xmin [spare_um [$core xMin]]
    set ymin [spare_um [$core yMin]]
    set xmax [spare_um [$core xMax]]
    set ymax [spare_um [$core yMax]]
    set boxes {}
    dict for {edge span} $spans {
        lassign $span low high
        set low [expr {$low - $margin}]
        set high [expr {$high + $margin}]
        switch $edge {
            west { lappend boxes [list $xmin $low [expr {$xmin + $margin}] $high] }
            east { lappend boxes [list [expr {$xmax - $margin}] $low $xmax $high] }
            south { lappend boxes [list $low $ymin $high [expr {$ymin + $margin}]] }
            north { lappend boxes [list $low [expr {$ymax - $margin}] $high $ymax] }
        }
    }
    return $boxes
}

# Keep-outs along the clock trunk
# The trunk runs east from the clock port along the south channel to the die's
# centre line, then north up the spine past the north slices' clock pins.
proc spare_trunk_keepouts {margin} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set port [[$block findBTerm clk] getBBox]
    set port_x [spare_um [expr {([$port xMin] + [$port xMax]) / 2}]]
    set port_y [spare_um [expr {([$port yMin] + [$port yMax]) / 2}]]
    set trunk_x [spare_um [expr {([$die xMin] + [$die xMax]) / 2}]]
    set north_y $port_y
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set north_y [expr {max($north_y, [spare_um [[$iterm getBBox] yMax]])}]
        }
    }
    return [list \
        [list [expr {$port_x - $margin}] [expr {$port_y - $margin}] [expr {$trunk_x + $margin}] [expr {$port_y + $margin}]] \
        [list [expr {$trunk_x - $margin}] [expr {$port_y - $margin}] [expr {$trunk_x + $margin}] [expr {$north_y + $margin}]]]
}

# Free row segments
# Every row keeps its free intervals in microns, after the fixed cells and the
# keep-out boxes are taken out.
proc spare_free_rows {keepouts} {
    set block [ord::get_db_block]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [spare_um [$box xMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ylo [spare_um [$box yMin]]
        set yhi [spare_um [$box yMax]]
        set blocked {}
        if {[dict exists $taken [$box yMin]]} {
            foreach cell [dict get $taken [$box yMin]] {
                lappend blocked [lrange $cell 0 1]
            }
        }
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$ky0 < $yhi && $ky1 > $ylo} {
                lappend blocked [list $kx0 $kx1]
            }
        }
        set free [spare_subtract [list [list [spare_um [$box xMin]] [spare_um [$box xMax]]]] $blocked]
        lappend rows [list $ylo $yhi [$row getOrient] [spare_um [[$row getSite] getWidth]] $free \
            [spare_um [$box xMin]] [spare_um [$box xMax]]]
    }
    return [lsort -real -index 0 $rows]
}

# Take intervals out of a list of intervals
proc spare_subtract {intervals blocked} {
    foreach cut $blocked {
        lassign $cut c0 c1
        set kept {}
        foreach interval $intervals {
            lassign $interval i0 i1
            if {$c1 <= $i0 || $c0 >= $i1} {
                lappend kept $interval
                continue
            }
            if {$c0 > $i0} {
                lappend kept [list $i0 $c0]
            }
            if {$c1 < $i1} {
                lappend kept [list $c1 $i1]
            }
        }
        set intervals $kept
    }
    return $intervals
}

# Nearest free place of a group's width to a point
# Returns the row index and the group's west edge, on the site grid.
proc spare_find_place {rows x y width reach} {
    set best {}
    set best_cost [expr {$reach + 1e-6}]
    set index 0
    foreach row $rows {
        lassign $row ylo yhi orient site free row_x0
        set dy [expr {abs(($ylo + $yhi) / 2.0 - $y)}]
        if {$dy > $reach || $dy >= $best_cost} {
            incr index
            continue
        }
        foreach interval $free {
            lassign $interval i0 i1
            set s0 [expr {$row_x0 + $site * ceil(($i0 - $row_x0) / $site - 1e-6)}]
            set s1 [expr {$row_x0 + $site * floor(($i1 - $row_x0) / $site + 1e-6) - $width}]
            if {$s1 < $s0 - 1e-6} {
                continue
            }
            set west [expr {$x - $width / 2.0}]
            set west [expr {$row_x0 + $site * round(($west - $row_x0) / $site)}]
            set west [expr {min(max($west, $s0), $s1)}]
            set cost [expr {$dy + abs($west + $width / 2.0 - $x)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $west]
            }
        }
        incr index
    }
    return $best
}

# Coverage samples, about one a micron along every fourth row
# With regions given, only the rows' stretches inside them are sampled.
proc spare_samples {rows {regions {}}} {
    set samples {}
    set top [lindex $rows end 0]
    foreach row $rows {
        lassign $row ylo yhi orient site free x0 x1
        set level [expr {round($ylo / ($yhi - $ylo))}]
        if {$level % 4 == 0 || $ylo == $top} {
            set y [expr {($ylo + $yhi) / 2.0}]
            set count [expr {max(1, int(ceil(($x1 - $x0) / 1.0)))}]
            for {set step 0} {$step <= $count} {incr step} {
                set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
                if {[spare_inside $x $y $regions]} {
                    lappend samples [list $x $y]
                }
            }
        }
    }
    return $samples
}

proc spare_inside {x y regions} {
    if {![llength $regions]} {
        return 1
    }
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc spare_uncovered {samples centres radius} {
    set left {}
    foreach sample $samples {
        lassign $sample sx sy
        set near 0
        foreach centre $centres {
            lassign $centre cx cy
            if {abs($sx - $cx) + abs($sy - $cy) <= $radius} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend left $sample
        }
    }
    return $left
}

# Plan and insert the groups
# A staggered grid of pitch a in y and 2a in x covers the plane in diamonds of
# radius a. Grid points are moved to the nearest free place, then any sample
# left uncovered gets a group of its own, and groups that cover nothing alone
# are dropped. Samples stand up to about a micron from any cell centre, so the
# cover radius keeps that much of the reach in hand. Regions, where given,
# bound the rows that the level fills with logic.
proc insert_spare_groups {reach cells keepouts {regions {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set width 0.0
    foreach entry $cells {
        lassign $entry role master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        set width [expr {$width + [spare_um [$master getWidth]]}]
    }
    set rows [spare_free_rows $keepouts]
    set samples [spare_samples $rows $regions]
    set radius [expr {$reach - 1.2}]
    set pitch [expr {$radius - 2.0}]
    set core [$block getCoreArea]
    set x0 [spare_um [$core xMin]]
    set y0 [spare_um [$core yMin]]
    set x1 [spare_um [$core xMax]]
    set y1 [spare_um [$core yMax]]

    # Plan on the grid
    set planned {}
    for {set j 0} {$y0 + $j * $pitch <= $y1 + $pitch} {incr j} {
        for {set i [expr {$j % 2}]} {$x0 + $i * $pitch <= $x1 + $pitch} {incr i 2} {
            set gx [expr {$x0 + $i * $pitch}]
            set gy [expr {$y0 + $j * $pitch}]
            set place [spare_find_place $rows $gx $gy $width [expr {$pitch / 2.0}]]
            if {![llength $place]} {
                continue
            }
            lappend planned [spare_take rows $place $width]
        }
    }

    # Fill what the grid left uncovered
    set left [spare_uncovered $samples [lmap group $planned {lrange $group 0 1}] $radius]
    while {[llength $left]} {
        lassign [lindex $left 0] sx sy
        set place [spare_find_place $rows $sx $sy $width $radius]
        if {![llength $place]} {
            error [format "spares: no free place within %.1f um of (%.1f, %.1f)" $radius $sx $sy]
        }
        lappend planned [spare_take rows $place $width]
        set left [spare_uncovered $left [list [lrange [lindex $planned end] 0 1]] $radius]
    }

    # Drop groups that no sample needs
    set kept $planned
    foreach group $planned {
        set others [lsearch -all -inline -not -exact $kept $group]
        set mine [spare_covered $samples [lrange $group 0 1] $radius]
        if {![llength [spare_uncovered $mine [lmap other $others {lrange $other 0 1}] $radius]]} {
            set kept $others
        }
    }
    puts [format "spares: %d groups planned, %d kept, %d samples, cover radius %.1f um" \
        [llength $planned] [llength $kept] [llength $samples] $radius]

    # Make the cells, west to east in the listed order
    set kept [lsort -real -index 0 [lsort -real -index 1 $kept]]
    set group 0
    foreach plan $kept {
        lassign $plan cx cy west ylo orient
        spare_make_group $group $cells $west $ylo $orient
        incr group
    }
    return $group
}

proc spare_covered {samples centre radius} {
    lassign $centre cx cy
    set near {}
    foreach sample $samples {
        lassign $sample sx sy
        if {abs($sx - $cx) + abs($sy - $cy) <= $radius} {
            lappend near $sample
        }
    }
    return $near
}

# Reserve a group's place in its row
proc spare_take {rows_name place width} {
    upvar $rows_name rows
    lassign $place index west
    set row [lindex $rows $index]
    lassign $row ylo yhi orient site free
    set free [spare_subtract $free [list [list $west [expr {$west + $width}]]]]
    lset rows $index 4 $free
    return [list [expr {$west + $width / 2.0}] [expr {($ylo + $yhi) / 2.0}] $west $ylo $orient]
}

# One group, tied to its own TIEHI and TIELO
# NAND2 inputs go high and all others low, so that the group's outputs sit at
# fixed levels. The flop's clock joins the clock port's net until the tree is
# built, and then the nearest leaf.
proc spare_make_group {group cells west ylo orient} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set high [odb::dbNet_create $block spare_${group}_high]
    set low [odb::dbNet_create $block spare_${group}_low]
    set clock_net [[$block findBTerm clk] getNet]
    set x $west
    set made {}
    foreach entry $cells {
        lassign $entry role master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        $inst setOrient $orient
        $inst setLocation [spare_dbu $x] [spare_dbu $ylo]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [spare_um [$master getWidth]]}]
        lappend made [list $role $inst]
    }
    foreach pair $made {
        lassign $pair role inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$role eq "tiehi" && $pin eq "H"} {
                $iterm connect $high
            } elseif {$role eq "tielo" && $pin eq "L"} {
                $iterm connect $low
            } elseif {$role eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {[string match nand2* $role] ? $high : $low}]
            }
        }
        $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}

# Spare cells by name
proc spare_insts {{kind *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_$kind [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Take the spare flops off the clock port before the tree is built
proc release_spare_clocks {} {
    foreach inst [spare_insts flop] {
        $inst setDoNotTouch 0
        [$inst findITerm CLK] disconnect
        $inst setDoNotTouch 1
    }
}

# Put each spare flop on the nearest leaf of a clock's tree
# A leaf is a tree buffer or inverter that drives register clock pins and no
# other clock cell. Nets held as built, such as the top's taps, are left alone,
# and so are leaves that clock a memory, which may be set early on purpose.
proc connect_spare_clocks {clocks} {
    set block [ord::get_db_block]
    set leaves {}
    set seen [dict create]
    foreach pin [all_registers -clock [get_clocks $clocks] -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[$net isDoNotTouch]} {
            continue
        }
        set driver {}
        set mixed 0
        foreach other [$net getITerms] {
            set kind [regexp {^(BUF|INV|CKINV|ICG)} [[[$other getInst] getMaster] getName]]
            if {[$other isOutputSignal] && $kind} {
                set driver [$other getInst]
            } elseif {[$other isInputSignal] && ($kind || [[[$other getInst] getMaster] isBlock])} {
                set mixed 1
            }
        }
        if {$driver ne "" && !$mixed} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    if {![llength $leaves]} {
        error "spares: no leaf of the clocks $clocks"
    }
    set count 0
    foreach inst [spare_insts flop] {
        lassign [$inst getLocation] fx fy
        set best {}
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        $inst setDoNotTouch 0
        [$inst findITerm CLK] connect $best
        $inst setDoNotTouch 1
        incr count
    }
    puts "spares: $count spare flops on leaves of $clocks"
}

# Report groups, cells and area
proc report_spares {} {
    set count 0
    set area 0.0
    set groups [dict create]
    foreach inst [spare_insts] {
        set master [$inst getMaster]
        set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
        regexp {^spare_(\d+)_} [$inst getName] -> group
        dict set groups $group 1
        incr count
    }
    puts [format "spares: %d groups, %d cells, %.1f um2" [dict size $groups] $count $area]
}
