# csr_indexer pins

# Spread pins along one edge, alternating over the given layers
proc spread_pins {names edge start step layers} {
    set position $start
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set location [expr {$edge eq "west" ? [list 0 $position] : \
            ($edge eq "south" ? [list $position 0] : [list $position $::die_height])}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
}

# Group each slice's lane, mirrored for the east column
set slice_count [llength $slices]
set ingest_width [expr {[llength [bus_bits in_data]] / $slice_count}]
set gather_width [expr {[llength [bus_bits out_data]] / $slice_count}]
set south_order {}
set north_order {}
foreach inst $slices {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set ingest [concat "in_valid\[$index\]" "in_ready\[$index\]" "in_last\[$index\]" \
        [lrange [bus_bits in_data] [expr {$index * $ingest_width}] [expr {($index + 1) * $ingest_width - 1}]]]
    set gather [concat "out_valid\[$index\]" "out_ready\[$index\]" \
        [lrange [bus_bits out_data] [expr {$index * $gather_width}] [expr {($index + 1) * $gather_width - 1}]]]
    if {$column == 1} {
        set ingest [lreverse $ingest]
        set gather [lreverse $gather]
    }
    # The lane of the slice nearer the edge takes the outer place, so that the
    # far slices' lanes run up the middle of the spine and no lanes cross.
    lappend south_order [list [expr {$column == 0 ? $row : 3 - $row}] $ingest]
    lappend north_order [list [expr {$column == 0 ? 1 - $row : 2 + $row}] $gather]
}
set south_pins [concat {*}[lmap lane [lsort -integer -index 0 $south_order] {lindex $lane 1}]]
set north_lanes [lmap lane [lsort -integer -index 0 $north_order] {lindex $lane 1}]

# Requests go to every slice, so they take the middle of the north edge
set request_pins [concat req_valid req_ready [bus_bits req_desc]]
set north_pins [concat {*}[lrange $north_lanes 0 1] $request_pins {*}[lrange $north_lanes 2 3]]

# Place ingest south and gather output north, over the edge bus span
set bus_start [expr {$spine_center - $edge_bus_span / 2}]
spread_pins $south_pins south $bus_start [expr {$edge_bus_span / [llength $south_pins]}] $edge_pin_layers
spread_pins $north_pins north $bus_start [expr {$edge_bus_span / [llength $north_pins]}] $edge_pin_layers
puts [format "pins: %d south and %d north over %.1f um from x = %.3f" \
    [llength $south_pins] [llength $north_pins] $edge_bus_span $bus_start]

# Place the test pins south, west of the ingest pins
set test_pins [concat test_mode scan_en [bus_bits scan_in] [bus_bits scan_out]]
set test_start [expr {$bus_start - $test_pin_gap - [llength $test_pins] * $test_pin_pitch}]
spread_pins $test_pins south $test_start $test_pin_pitch $edge_pin_layers
puts [format "pins: %d test pins south from x = %.3f" [llength $test_pins] $test_start]

# Place clock, resets and AXI west, beside the south channel
set write_pins {}
set read_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^axi_(aw|w|b)} $name]} {
        lappend write_pins $name
    } elseif {[regexp {^axi_} $name]} {
        lappend read_pins $name
    }
}
set west_pins [concat [lsort -dictionary $write_pins] clk rst_n div_phase [lsort -dictionary $read_pins]]
set west_step [expr {($south_y - 2 * $corner_margin) / [llength $west_pins]}]
spread_pins $west_pins west [expr {$corner_margin + $west_step / 2}] $west_step $west_pin_layers
puts [format "pins: %d west pins below y = %.3f" [llength $west_pins] $south_y]

# Every port must have a place
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$term getName] has no place"
    }
}
