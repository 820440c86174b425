# csr_indexer floorplan

set previous_stage 1_synth
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Find the slices and measure their abstract
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
if {[llength $slices] != 4} {
    error "floorplan: expected four slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Derive the die height from the slices and channels, in whole rows
set site [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set south_y [expr {ceil($channel_south / $slice_grid) * $slice_grid}]
set north_y [expr {floor(($south_y + $slice_height + $channel_middle) / $slice_grid) * $slice_grid}]
set die_height [expr {ceil(($north_y + $slice_height + $channel_north) / $row_height) * $row_height}]

# Derive the width from the aspect ratio, in whole sites, and the spine from it
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $die_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
set spine_width [expr {$core_width - 2 * $slice_width}]
set spine_center [expr {$die_width / 2}]
if {$spine_width < 40.0} {
    error [format "floorplan: a %.3f um slice leaves a spine of only %.3f um" $slice_width $spine_width]
}
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, ratio %.3f" $slice_width $slice_height \
    $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: channels south %.3f, middle %.3f, north %.3f um, spine %.3f um" $south_y \
    [expr {$north_y - $south_y - $slice_height}] [expr {$die_height - $north_y - $slice_height}] \
    [expr {$core_width - 2 * $slice_width}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]] -site [$site getName]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices in mirrored pairs about the spine
# Slice k sits in column k/2 (west, east) and row k%2 (south, north). The east
# pair is mirrored so that every slice has its pin edge on the spine.
foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [expr {$column == 0 ? $die_margin : $die_width - $die_margin - $slice_width}]
    set y [expr {$row == 0 ? $south_y : $north_y}]
    set orientation [expr {$column == 0 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}

# Cut the rows and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

source $env(FLOW_DIR)/pins.tcl
source $env(FLOW_DIR)/pdn.tcl
source $env(FLOW_DIR)/scan_swap.tcl
run_hook floorplan

# Save
write_stage 2_floorplan
