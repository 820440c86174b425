# csr_slice functional ECO, placement and routing

source $::env(FLOW_DIR)/setup.tcl
read_stage 7_eco_logic
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Split new cells from the start layout's
set new_cells {}
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend new_cells $inst
    } else {
        lappend start_cells $inst
    }
}
puts "eco: [llength $new_cells] new cells, [llength $start_cells] cells of the start layout"

# Seed each new cell at the centre of the cells that it connects to
# A few rounds let cells that see only other new cells follow them.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set seeded {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[string match eco_* [$neighbour getName]] && ![info exists seeded([$neighbour getName])]} {
                    continue
                }
                lassign [inst_centre $neighbour] cx cy
                set x [expr {$x + $cx}]
                set y [expr {$y + $cy}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
            set seeded([$inst getName]) 1
        }
    }
}
foreach inst $new_cells {
    if {![info exists seeded([$inst getName])]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# Legalize the new cells around the locked start layout
# Each start cell gets its own status back afterwards, so only new cells move.
array set start_status {}
foreach inst $start_cells {
    set start_status([$inst getName]) [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}

proc unlock_start {} {
    foreach inst $::start_cells {
        $inst setPlacementStatus $::start_status([$inst getName])
    }
}

global_route -start_incremental
detailed_placement
check_placement -verbose

# Free the wires of every net whose pins changed
set touched 0
set names [open [stage_file eco_nets txt]]
while {[gets $names name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
close $names
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "eco: freed the wires of $touched nets"

# Repair timing on the new cells before the incremental route
# The start cells keep their masters, so repair sizes and buffers around them.
foreach inst $start_cells {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_stage 7_eco_placed
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
report_stage 7_eco_global

# Route the changed nets
detailed_route -output_drc [report_file eco_route_drc.rpt] -verbose 1
run_hook routed

foreach inst $start_cells {
    $inst setDoNotTouch 0
}
unlock_start
check_placement -verbose

# Save before extraction, which drops the router's patches
write_stage 7_eco_routed

# Swap threshold voltages on extracted wires
# A swap keeps the cell's footprint and pins, so no wire changes. Cells that
# drive clock nets stay as they are, so the clock tree is the start layout's.
# The swaps are written out and made on the saved layout in the next step.
array set start_master {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    $inst setDoNotTouch $clock_cell
}
read_extracted 7_eco_routed
report_stage 7_eco_routed
run_hook eco/swap
set swaps [open [stage_file 7_eco_swaps txt] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists start_master($name)] && $start_master($name) ne $master} {
        puts $swaps "$name $master"
    }
}
close $swaps
report_stage 7_eco_swapped
