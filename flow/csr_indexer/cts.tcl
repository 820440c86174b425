# csr_indexer clock tree

set previous_stage 3_place
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Take the spare flops off the clock port
# They join the nearest leaf once the tree stands, and stay out of the bands.
source $env(COMMON_DIR)/spares.tcl
release_spare_clocks

proc box_center {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Make a clock buffer at a place, fed from a net, with a new output net
proc clock_buffer {name cell location input} {
    set block [ord::get_db_block]
    place_inst -name $name -cell $cell -location $location -status PLACED
    set inst [$block findInst $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Find the clock port, the slices' clock pins and the divider
set clock_term [$block findBTerm clk]
set clock_net [$clock_term getNet]
lassign [box_center [$clock_term getBBox]] port_x port_y
set slice_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend slice_pins [list $iterm {*}[box_center [$iterm getBBox]]]
    }
}
set pin_heights [lsort -real -unique [lmap pin $slice_pins {lindex $pin 2}]]
if {[llength $slice_pins] != 4 || [llength $pin_heights] != 2} {
    error "cts: expected four slice clock pins at two heights, found [llength $slice_pins] at [llength $pin_heights]"
}
lassign $pin_heights south_pin_y north_pin_y

set mux [clock_mux_cell]
set divider [clock_divider_register]
lassign [box_center [$divider getBBox]] divider_x divider_y
puts [format "cts: divider %s at (%.1f, %.1f), slice pins at y = %.3f and %.3f" \
    [$divider getName] $divider_x $divider_y $south_pin_y $north_pin_y]

# Lay out the trunk
# The trunk runs east from the clock port along the south channel to the spine
# centre line, then north up the spine to the north slices' pins, with a
# buffer at every step of equal length.
set die [$block getDieArea]
set trunk_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set spine_middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set root_x [expr {$port_x + 2.0}]
set east_length [expr {$trunk_x - $root_x}]
set trunk_length [expr {$east_length + $north_pin_y - $port_y}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
set segment_length [expr {$trunk_length / $segments}]

proc trunk_point {distance} {
    if {$distance <= $::east_length} {
        return [list [expr {$::root_x + $distance}] $::port_y]
    }
    return [list $::trunk_x [expr {$::port_y + $distance - $::east_length}]]
}

# Build the trunk buffers, the last of which is the north tap
set trunk_nets [list [$clock_net getName]]
set trunk_cells {}
set input $clock_net
for {set index 0} {$index <= $segments} {incr index} {
    set cell [expr {$index == $segments ? $clock_tap_cell : $trunk_cell}]
    set name [expr {$index == $segments ? "clock_north_tap" : "clock_trunk_$index"}]
    set input [clock_buffer $name $cell [trunk_point [expr {$index * $segment_length}]] $input]
    lappend trunk_cells $name
    lappend trunk_nets [$input getName]
}
set north_tap_net $input
puts [format "cts: trunk of %.1f um in %d segments of %.1f um" $trunk_length $segments $segment_length]

# Tap the trunk where it passes a point
proc trunk_net_at {distance} {
    set segment [expr {min($::segments - 1, int($distance / $::segment_length))}]
    return [[ord::get_db_block] findNet [lindex $::trunk_nets [expr {$segment + 1}]]]
}

# Early tap for the divider, at the trunk point nearest to it
set early_distance [expr {max(0.0, min($east_length, $divider_x - $root_x))}]
set early_net [clock_buffer clock_early_tap $clock_tap_cell [trunk_point $early_distance] \
    [trunk_net_at $early_distance]]

# South tap
set south_distance [expr {$east_length + $south_pin_y - $port_y}]
set south_tap_net [clock_buffer clock_south_tap $clock_tap_cell [list $trunk_x $south_pin_y] \
    [trunk_net_at $south_distance]]
lappend trunk_cells clock_early_tap clock_south_tap
lappend trunk_nets [$early_net getName] [$south_tap_net getName]

# Spine branch heads, one for each band of the spine's height
# Each head feeds the registers and clock gates of its band, and its delay is
# set once, at the head, after its tree is built.
set die_bottom [ord::dbu_to_microns [$die yMin]]
set band_height [expr {([ord::dbu_to_microns [$die yMax]] - $die_bottom) / $spine_branches}]
set branch_nets {}
set branch_heads {}
for {set band 0} {$band < $spine_branches} {incr band} {
    set y [expr {$die_bottom + ($band + 0.5) * $band_height}]
    set distance [expr {$east_length + max(0.0, $y - $port_y)}]
    lappend branch_nets [clock_buffer clock_spine_head_$band $clock_tap_cell [list $trunk_x $y] \
        [trunk_net_at $distance]]
    lappend branch_heads clock_spine_head_$band
    lappend trunk_cells clock_spine_head_$band
}

# Clock pins of the registers next to an interface's ports, on its clock
# The walk crosses buffers and gates from each input port to the registers it
# reaches, and back from each output port to the registers that drive it. It
# goes 32 cells deep, because hold repair puts long buffer chains on some ports.
proc port_registers {patterns clock} {
    set clock_pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found {}
    set seen {}
    foreach {direction toward away} {input input output output output input} {
        set frontier [get_ports -quiet -filter "direction == $direction" $patterns]
        for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
            set next {}
            foreach pin $frontier {
                set net [get_nets -quiet -of_objects $pin]
                if {![llength $net]} {
                    continue
                }
                foreach other [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
                    set cell [get_cells -of_objects $other]
                    set name [get_full_name $cell]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    if {[dict exists $clock_pins $name]} {
                        dict set found $name [dict get $clock_pins $name]
                        continue
                    }
                    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
                        continue
                    }
                    set pins [get_pins -quiet -of_objects $cell -filter "direction == $away"]
                    if {1 in [lmap pin $pins {sta::is_clock $pin}]} {
                        continue
                    }
                    lappend next {*}$pins
                }
            }
            set frontier $next
        }
    }
    return [dict values $found]
}
set port_groups {}
foreach {group patterns clock} {ingest in_* clk request req_* clk gather out_* clk axi_port axi_* axi_clk} {
    lappend port_groups $group [port_registers $patterns $clock]
}

# Move the sinks from the port net to their taps
# The divider and the mux's test input take the early tap, the slices the tap
# at their height, and every other register and clock gate the head of its band.
set band_sinks [lrepeat $spine_branches {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_cells [$inst getName]] >= 0} {
        continue
    }
    $iterm disconnect
    lassign [box_center [$iterm getBBox]] x y
    if {[[$inst getMaster] isBlock]} {
        $iterm connect [expr {$y == $south_pin_y ? $south_tap_net : $north_tap_net}]
    } elseif {$inst eq $divider || $inst eq $mux} {
        $iterm connect $early_net
    } else {
        set band [expr {max(0, min($spine_branches - 1, int(($y - $die_bottom) / $band_height)))}]
        $iterm connect [lindex $branch_nets $band]
        lset band_sinks $band [concat [lindex $band_sinks $band] [list $inst]]
    }
}
foreach {name net} [list early $early_net south $south_tap_net north $north_tap_net] {
    puts "cts: $name tap drives [expr {[llength [$net getITerms]] - 1}] clock pins"
}

# Registers of each band, behind its clock gates too
set band_registers {}
foreach sinks $band_sinks {
    set registers {}
    foreach inst $sinks {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
        } else {
            lappend registers [$inst getName]/CLK
        }
    }
    lappend band_registers $registers
    puts "cts: spine band [llength $band_registers], [llength $sinks] clock pins, [llength $registers] registers"
}

# Port registers of each band
# A band that holds port registers, a tenth of its registers or more, is
# balanced on them alone, so that the ports land at the target and the rest of
# the band near it.
set port_names {}
foreach {group pins} $port_groups {
    foreach pin $pins {
        dict set port_names [string map {\\ {}} [get_full_name $pin]] 1
    }
}
set band_targets {}
foreach registers $band_registers {
    set ports [lmap pin $registers {
        if {![dict exists $port_names [string map {\\ {}} $pin]]} {
            continue
        }
        set pin
    }]
    lappend band_targets [expr {[llength $ports] * 10 >= [llength $registers] ? $ports : $registers}]
    puts "cts: spine band [llength $band_targets], [llength $ports] port registers"
}

# AXI clock head after the mux
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}
lassign [box_center [$mux getBBox]] mux_x mux_y
insert_buffer -net [[output_net $mux] getName] -buffer_cell $clock_tap_cell -location [list $mux_x $mux_y] \
    -buffer_name clock_axi_head -net_name clock_axi
set axi_source [output_net $mux]
foreach iterm [$axi_source getITerms] {
    if {[$iterm isInputSignal]} {
        set axi_head [[$iterm getInst] getName]
        set axi_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {[llength [$axi_source getITerms]] != 2} {
    error "cts: the AXI clock mux drives more than its head buffer"
}
lappend trunk_cells $axi_head

# Settle the new cells into rows
detailed_placement

# Trunk routing
# The south and north taps' nets to the slice pins keep the default rule. A
# double-spaced wire takes three tracks where the slice's pins stand at the
# 0.192 um pitch, so the global router sent one of them 180 um round the
# slice's corner, 69 ps late.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
    if {$name in [list [$south_tap_net getName] [$north_tap_net getName]]} {
        continue
    }
    assign_ndr -ndr clock_trunk -net $name
}

# Gated nets behind the spine and AXI heads
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend found [$gated getName]
            }
        }
    }
    return $found
}
set head_nets [concat [lmap net $branch_nets {$net getName}] [$axi_net getName]]
set gated {}
foreach name $head_nets {
    set gated [concat $gated [gated_nets [$block findNet $name]]]
}

# Build the gated trees first, then the trees from the heads
# The head trees then see the delay behind each clock gate and balance the
# gated registers against the others.
puts "cts: building trees on [llength $gated] gated nets"
clock_tree_synthesis -clk_nets $gated -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew
puts "cts: building trees on [llength $head_nets] head nets"
clock_tree_synthesis -clk_nets $head_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sink sets for balancing
lassign [clock_sink_groups] - slice_clock_pins - spine_pins - axi_pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
puts [format "cts: %d spine and %d AXI registers" [llength $spine_pins] [llength $axi_pins]]

# Delay a tap or head until its sinks reach a target
# Delay cells go one at a time in front of the head, because each one's delay
# depends on the slew and load of its neighbours. The last one is then swapped
# for the variant that lands nearest the target, which cuts the step of about
# 25 ps to some 6 ps.
proc delay_until {head pins target {name ""} {cell ""}} {
    if {$cell eq ""} {
        set cell $::clock_delay_cell
    }
    if {$name eq ""} {
        set name ${head}_delay
    }
    set count 0
    set arrival [mean_arrival $pins]
    lassign [[[ord::get_db_block] findInst $head] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    while {$arrival < $target} {
        set before $arrival
        insert_buffer -load_pins [get_pins $head/A] -buffer_cell $cell \
            -location $location -buffer_name $name -net_name $name
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        incr count
        if {$count > 40} {
            error "cts: $head still short of its target after $count delay cells"
        }
        if {$target - $arrival < ($arrival - $before) / 2} {
            break
        }
    }

    # Trim the last delay cell
    if {$count} {
        set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $head/A]] \
            -filter "direction == output"]]
        set best [list [expr {abs($arrival - $target)}] $cell $arrival]
        foreach cell $::clock_trim_cells {
            replace_cell $last $cell
            estimate_parasitics -placement
            set trial [mean_arrival $pins]
            if {abs($trial - $target) < [lindex $best 0]} {
                set best [list [expr {abs($trial - $target)}] $cell $trial]
            }
        }
        replace_cell $last [lindex $best 1]
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
    }
    puts [format "cts: %s delayed by %d cells, sinks at %.1f ps for %.1f" $head $count $arrival $target]
}

# Balance the near slices against the far ones
set south_pins {}
set north_pins {}
foreach pin $slice_pins {
    lassign $pin iterm x y
    lappend [expr {$y == $south_pin_y ? "south_pins" : "north_pins"}] [get_pins [[$iterm getInst] getName]/clk]
}
delay_until clock_south_tap $south_pins [expr {[mean_arrival $north_pins] + $clock_south_bias}]

# Slice register window
# The slice view gives the earliest and latest register of its own tree at the
# slow corner, by the slew at its clock pin.
set slice_lib [lsearch -inline -glob $env(LIBS_SLOW) *csr_slice*]
set slew [tcl::mathfunc::max {*}[lmap pin $slice_clock_pins {get_property $pin slew_max_rise}]]
set window [slice_register_window $slice_lib $slew]
lassign $window window_early window_late
puts [format "cts: slice registers %.1f to %.1f ps after the pin at %.1f ps slew" $window_early $window_late $slew]

# Delay the common root until the far slices' latest register reaches its aim
# The delay sits between the clk port and the trunk, so every sink shares it
# and pessimism removal takes its variation out of every internal path.
set root_before [mean_arrival [list [get_pins clock_trunk_0/A]]]
delay_until clock_trunk_0 $north_pins [expr {$clock_slice_latest - $window_late}] clock_root_delay
set root_delay [expr {[mean_arrival [list [get_pins clock_trunk_0/A]]] - $root_before}]

# Slice registers behind the root
set slice_arrival [mean_arrival $slice_clock_pins]
set slice_register_mean [expr {$slice_arrival + ($window_early + $window_late) / 2}]
puts [format "cts: root delay %.1f ps, slice pins at %.1f ps, slice registers %.1f to %.1f ps, mean %.1f ps" \
    $root_delay $slice_arrival [expr {$slice_arrival + $window_early}] [expr {$slice_arrival + $window_late}] \
    $slice_register_mean]

# Route the root like the trunk
set net [[[$block findInst clock_trunk_0] findITerm A] getNet]
while {$net ne $clock_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [[[$iterm getInst] findITerm A] getNet]
        }
    }
}

# Land the spine registers at the slices' register mean
# Each band's aim carries its own allowance for the delay that the router adds
# beyond the estimate, which grows along the trunk.
foreach head $branch_heads registers $band_targets offset $clock_band_offsets {
    delay_until $head [get_pins $registers] [expr {$slice_register_mean + $offset}] "" $clock_band_delay_cell
}

# Land the AXI registers on the divided clock's own aim
delay_until $axi_head $axi_pins $clock_axi_target

# Delay the mux's test input as much as the divider delays its functional one
# In shift the mux passes the early tap straight on, so without this the AXI
# registers would clock one divider clock-to-output earlier there than in
# operation, and the paths from them to the core registers would miss hold.
set functional_input [lindex [clock_divider_trace] 0]
set functional_pin [get_pins [$mux getName]/[[$functional_input getMTerm] getName]]
foreach iterm [$early_net getITerms] {
    if {[$iterm getInst] eq $mux} {
        set test_pin [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
    }
}
insert_buffer -load_pins $test_pin -buffer_cell $clock_delay_cell -location [list $mux_x $mux_y] \
    -buffer_name clock_test_head -net_name clock_test
set test_head [get_full_name [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects $test_pin] -filter "direction == output"]]]
estimate_parasitics -placement
delay_until $test_head [list $test_pin] [mean_arrival [list $functional_pin]]
detailed_placement

# Keep the trunk, taps and heads as built
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
}
foreach head [concat $branch_heads $axi_head $test_head] {
    set_dont_touch [get_cells $head]
}

# Hang each spare flop on its nearest leaf
# The AXI corner's spares take the AXI clock's leaves, which stand nearer.
connect_spare_clocks {clk axi_clk}


# Re-order the top's scan chains by clock leaf
# They were stitched before the tree existed, so neighbours in a chain often
# sit on different leaves, and a hop into a later leaf needs hold buffers at
# the fast corner. Each chain keeps its flops and port ends, runs north and
# back south as stitched, whose listing names the top's own chains, and ends
# in the group nearest its scan output.
source $env(COMMON_DIR)/scan_order.tcl
estimate_parasitics -placement
set scan_ports {}
set listing [open [report_file scan_chains.txt]]
while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) length} $line -> scan_in scan_out]} {
        lappend scan_ports [list $scan_in $scan_out]
    }
}
close $listing
scan_reorder $scan_ports [report_file scan_chains.txt] y top 1
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 4_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_delay_cells $hold_margin

# Repair hold at the AXI inputs for shift too
# In shift the AXI registers clock through the mux's test input as late as in
# operation, while the shift constraints count the AXI inputs' hold from the
# core registers' mean, so the functional repair never sees those paths. The
# AXI inputs get that reference as a second minimum delay for this repair, and
# the constraints are read anew after it. That delay is 30 ps early, because
# flat timing counts these ports from the mean of both levels' registers,
# which has sat about 20 ps earlier at the slow corner than the top's own.
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}[at_mean_arrival clk] -min -30 -add_delay $axi_inputs
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin

# Keep the shift repair's buffers
# The later repairs see the functional constraints alone, and would size these
# buffers down or take them out again.
set known {}
foreach name $before {
    dict set known $name 1
}
set added [lmap inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
        continue
    }
    set inst
}]
foreach inst $added {
    $inst setDoNotTouch 1
}
puts "cts: [llength $added] hold buffers for the AXI inputs in shift, kept as placed"
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage 4_cts
report_clock_arrivals 4_cts [concat [clock_sink_groups] $port_groups]
report_clock_skew > [report_file 4_cts_skew.rpt]

write_stage 4_cts
