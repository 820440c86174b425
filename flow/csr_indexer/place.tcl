# csr_indexer placement

set previous_stage 2_floorplan
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Spare groups, clear of the port edges and the clock trunk
# The logic fills the spine, the south channel west of the east slices and
# the channels' ends at the spine, so the groups cover those rows. The far
# stretches of the middle and north channels hold taps and fill alone, and a
# spare flop there would hang on a leaf over 100 um away.
source $env(COMMON_DIR)/spares.tcl
set slice_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set spine_west [tcl::mathfunc::max {*}[lmap box $slice_boxes {
    expr {[$box xMax] < [[$block getDieArea] xMax] / 2 ? [spare_um [$box xMax]] : [continue]}
}]]
set spine_east [tcl::mathfunc::min {*}[lmap box $slice_boxes {
    expr {[$box xMin] > [[$block getDieArea] xMax] / 2 ? [spare_um [$box xMin]] : [continue]}
}]]
set slices_south [tcl::mathfunc::min {*}[lmap box $slice_boxes {spare_um [$box yMin]}]]
set core [$block getCoreArea]
set spare_regions [list \
    [list [expr {$spine_west - $spare_reach}] [spare_um [$core yMin]] [expr {$spine_east + $spare_reach}] [spare_um [$core yMax]]] \
    [list [spare_um [$core xMin]] [spare_um [$core yMin]] [expr {$spine_east + $spare_reach}] $slices_south]]
insert_spare_groups $spare_reach $spare_cells \
    [concat [spare_port_keepouts $spare_port_keepout] [spare_trunk_keepouts $spare_trunk_keepout]] $spare_regions
global_connect
report_spares

# Buffer the ports
buffer_ports -inputs -outputs

# Place the spine logic
global_placement -timing_driven -routability_driven -density $place_density
run_hook place

# Fix the revision cells beside the ID read multiplexer
# Each bit's pair of tie cells stands next to the gates that its bit feeds,
# so that a metal-only change of the bit moves one short wire.
set rows [spare_free_rows {}]
set revision_bits 0
foreach high [$block getInsts] {
    if {![regexp {^(u_axi_regs\.g_revision\\?\[\d+\\?\]\.u_revision)\.u_high$} [$high getName] -> prefix]} {
        continue
    }
    set low [$block findInst $prefix.u_low]
    set bit_net [$block findNet $prefix.level]
    if {$low eq "NULL" || $bit_net eq "NULL"} {
        error "place: revision cell $prefix lacks its low tie or its bit's net"
    }
    set xs {}
    set ys {}
    foreach iterm [$bit_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs [spare_um $x]
            lappend ys [spare_um $y]
        }
    }
    if {![llength $xs]} {
        error "place: the bit of $prefix drives nothing"
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set width [spare_um [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]]
    set place [spare_find_place $rows $x $y $width 20.0]
    if {![llength $place]} {
        error "place: no free place for $prefix"
    }
    lassign [spare_take rows $place $width] centre_x centre_y west ylo orient
    foreach inst [list $high $low] {
        $inst setOrient $orient
        $inst setLocation [spare_dbu $west] [spare_dbu $ylo]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set west [expr {$west + [spare_um [[$inst getMaster] getWidth]]}]
    }
    $bit_net setDoNotTouch 1
    puts [format "place: %s at (%.2f, %.2f)" $prefix $centre_x $centre_y]
    incr revision_bits
}
if {$revision_bits != 8} {
    error "place: found $revision_bits revision cells, expected 8"
}

# Stitch the chains by location and settle them in
source $env(FLOW_DIR)/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Buffer every port that repair left bare
# Sign-off wants a buffer between each switching port and the logic.
set bare 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [lindex $cells 0]])} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
            -net_name port_net
        incr bare
    }
}
puts "place: $bare bare ports buffered"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_stage place

# Save
write_stage 3_place
