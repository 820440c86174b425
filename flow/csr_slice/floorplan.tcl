# csr_slice floorplan

source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog [stage_file 1_synth v]
link_design $::env(BLOCK)

# Find the SRAM macros
set block [ord::get_db_block]
set db [ord::get_db]
set banks {}
set pointers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { lappend banks [$inst getName] }
        fakeram7_64x28 { lappend pointers [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
set pointers [lsort -dictionary $pointers]
if {[llength $banks] != 8 || [llength $pointers] != 4} {
    error "floorplan: expected 8 value banks and 4 pointer banks, found [llength $banks] and [llength $pointers]"
}

# Core height
# Two rows of value banks stand flush with the south and north edges, with the
# routing strip between them. Heights are whole steps of 2.16 um, common to
# rows and M4 tracks, so that the bank pins land on tracks.
set bank_master [$db findMaster fakeram_256x128]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core_height [expr {$row_step * ceil((2 * $bank_height + $strip_least) / $row_step)}]
set strip_height [expr {$core_height - 2 * $bank_height}]

# Bank columns, west to east
# Each pair faces one pin channel: the west bank is turned MY, its neighbour R0.
# The two pairs stand back to back.
proc snap {value step} {
    return [expr {$step * ceil($value / $step - 1e-6)}]
}
set bank_x [list 0.0]
lappend bank_x [snap [expr {$bank_width + $bank_pin_channel}] $macro_grid]
lappend bank_x [snap [expr {[lindex $bank_x 1] + $bank_width}] $macro_grid]
lappend bank_x [snap [expr {[lindex $bank_x 2] + $bank_width + $bank_pin_channel}] $macro_grid]
set bank_orient {MY R0 MY R0}
set bank_east [expr {[lindex $bank_x 3] + $bank_width}]

# Core width from the cell area
# Flops are counted at the size of their scan twin, since the swap follows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[ord::dbu_to_microns [$tap_master getWidth]] / $tap_distance}]
set core_width [snap [expr {($cell_area + $macro_area) / ($core_util - $tap_share) / $core_height}] $width_step]
if {$core_width < $bank_east + 40.0} {
    error "floorplan: core width $core_width leaves no logic half beside the banks"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um, logic half %.1f um wide" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width - $bank_east}]]

# Outline and rows
# The core fills the outline, so the banks can stand flush with its edges.
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_constraints

# Value banks
foreach name $banks index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set y [expr {$index < 4 ? 0.0 : $core_height - $bank_height}]
    place_macro -macro_name $name -location [list [lindex $bank_x $column] $y] \
        -orientation [lindex $bank_orient $column] -exact
}

# Pointer banks
# They stand in one column at mid-height in the logic half, between the stager
# to the south and the readers to the north, pins facing west to the arbiter.
# A gap of 24 M4 tracks parts them, since a pin at the top of one bank is too near
# the next bank's obstruction when they abut.
set pointer_master [$db findMaster fakeram7_64x28]
set pointer_height [ord::dbu_to_microns [$pointer_master getHeight]]
set pointer_x [snap [expr {$bank_east + 0.3 * ($core_width - $bank_east)}] $macro_grid]
set pointer_y [expr {$row_step * round(($core_height - 4 * $pointer_height - 3 * $pointer_gap) / 2 / $row_step)}]
set pointer_step [expr {$pointer_height + $pointer_gap}]
foreach name $pointers index {0 1 2 3} {
    place_macro -macro_name $name -location [list $pointer_x [expr {$pointer_y + $index * $pointer_step}]] \
        -orientation R0 -exact
}
foreach name [concat $banks $pointers] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Routing strip
# A soft blockage keeps logic out of the strip between the bank rows, and
# leaves it to buffers and to the wires of the far banks.
set strip [odb::dbBlockage_create $block 0 [ord::microns_to_dbu $bank_height] \
    [ord::microns_to_dbu $bank_east] [ord::microns_to_dbu [expr {$bank_height + $strip_height}]]]
$strip setSoft

# Ports on the spine edge
# Ports go on the east edge, south to north in interface order, from the start
# of each group at one pin every 0.192 um on M4 and M6 in turn. Mirroring the
# slice MY keeps this order.
proc ports_by_bit {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {^(.*)\[(\d+)\]$} $name -> base bit
            lappend group [list $name $bit]
        }
        foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $group]] {
            lappend found [lindex $entry 0]
        }
    }
    return $found
}
set placed 0
foreach {start patterns} $pin_groups {
    set index 0
    foreach name [ports_by_bit $patterns] {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        set track [[[ord::get_db_tech] findLayer $layer] getPitchY]
        set pitch [ord::dbu_to_microns $track]
        set y [expr {$pitch * round(($start + $index * $pin_step) / $pitch)}]
        place_pin -pin_name $name -layer $layer -location [list $core_width $y] -force_to_die_boundary
        incr index
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: placed $placed of [llength [$block getBTerms]] ports; a port is outside the interface groups"
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

run_hook floorplan
report_design_area
write_stage 2_floorplan
