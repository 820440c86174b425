# csr_indexer routing

set previous_stage 4_cts
source $env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers
run_hook route

# Global route
set_global_routing_layer_adjustment $routing_layers $route_adjustment
global_route -congestion_report_file [report_file 5_route_congestion.rpt]
estimate_parasitics -global_routing

# Count the port budgets again on the global routes
# The constraints place the neighbours' clock against the reference
# register's arrival, which is only right once the wires are estimated.
read_constraints
set_propagated_clock [all_clocks]
report_stage 5_global

# Repair on the global routes
# Setup repair keeps every buffer, because removing buffers took the input
# buffer off a port (axi_araddr[7]) and left the port on logic.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_hold_with_delay_cells $hold_margin

# Repair hold at the AXI inputs for shift once more
# The setup repairs since the tree rebuild logic on these paths, and the
# shift paths into the AXI registers lose the hold that the tree step gave
# them (axi_arvalid into ar_pending_q missed by 36 ps). The reference is the
# one the tree step uses, and the added buffers are kept as placed. It runs
# ahead of the request inputs' padding, which takes off what a hold repair
# puts on those inputs.
set axi_inputs [get_ports -filter "direction == input" axi_*]
set_input_delay {*}[at_mean_arrival clk] -min -30 -add_delay $axi_inputs
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
set known {}
foreach name $before {
    dict set known $name 1
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
        $inst setDoNotTouch 1
        incr added
    }
}
puts "route: $added hold buffers for the AXI inputs in shift"
read_constraints
set_propagated_clock [all_clocks]

# Take the hold buffers off the request and ready inputs
# These ports are timed from a reference register's clock without pessimism
# removal, which leaves each only a few ps between setup at the slow corner
# and hold at the fast one. Their RVT hold buffers are replaced by SLVT
# padding at each register's D pin.
set window_ports [get_ports $window_ports]
set hold_buffers {}
foreach port $window_ports {
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    for {set depth 0} {$depth < $window_depth && [llength $pins]} {incr depth} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential]} {
                continue
            }
            if {[string match hold* [get_full_name $cell]]} {
                lappend hold_buffers [get_full_name $cell]
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] \
                    -filter "direction == input"]
            }
        }
        set pins [lsort -unique $next]
    }
}
set hold_buffers [lsort -unique $hold_buffers]
if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
}
puts "route: [llength $hold_buffers] hold buffers taken off [llength $window_ports] request and ready inputs"

# Give those ports SLVT input buffers
foreach port $window_ports {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        replace_cell [get_cells -of_objects $pin] $window_port_buffer
    }
}

# Give the logic between those ports and their registers SLVT flavour
# SLVT delay changes less between the corners, so a path of SLVT cells and
# SLVT padding keeps more setup at the slow corner for the same hold at the
# fast one. In release 1.6's first builds one request input kept 15 ps
# between the two through an RVT multiplexer, where the others kept 22 to 25.
set window_cells {}
foreach port $window_ports {
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    for {set depth 0} {$depth < $window_depth && [llength $pins]} {incr depth} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential]} {
                continue
            }
            lappend window_cells [get_full_name $cell]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] \
                    -filter "direction == input"]
            }
        }
        set pins [lsort -unique $next]
    }
}
set swapped 0
foreach name [lsort -unique $window_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set flavour [regsub {_75t_(R|L)$} $master _75t_SL]
    if {$flavour ne $master && [get_lib_cells -quiet */$flavour] ne ""} {
        replace_cell $cell $flavour
        incr swapped
    }
}
puts "route: $swapped cells behind the request and ready inputs take SLVT flavour"

# Drive the padding from stronger logic
# A single-strength cell slows far more at SS than at FF under the padding's
# load (an AO32x1 took 32 ps at SS for 11 at FF), so each takes its double
# size where the kit has one.
set upsized 0
foreach name [lsort -unique $window_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[regexp {^(.+)x1_ASAP7_75t_SL$} $master -> stem] && [get_lib_cells -quiet */${stem}x2_ASAP7_75t_SL] ne ""} {
        replace_cell $cell ${stem}x2_ASAP7_75t_SL
        incr upsized
    }
}
puts "route: $upsized single-strength cells behind the request and ready inputs take double strength"

# Pad each register behind them with SLVT buffers up to the hold target
# A register stops taking padding when its setup falls to the ECO floor.
set pads {}
set short {}
set ends [find_timing_paths -from $window_ports -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $window_hold_target]
foreach end [lmap path $ends {get_full_name [get_property $path endpoint]}] {
    set pin [get_pins $end]
    set count 0
    while {[get_property $pin slack_min] < $window_hold_target} {
        if {$count == $window_pad_limit || [get_property $pin slack_max] < $eco_setup_floor} {
            lappend short [format "%s (hold %.1f, setup %.1f ps)" $end [get_property $pin slack_min] \
                [get_property $pin slack_max]]
            break
        }
        insert_buffer -load_pins $pin -buffer_cell $window_pad_cell -buffer_name window_pad -net_name window_pad
        lappend pads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        incr count
    }
}
puts "route: [llength $pads] SLVT pads at [llength $ends] registers behind the request and ready inputs"
foreach line $short {
    puts "route: padding stopped short at $line"
}

# Repair what taking the hold buffers off left short, with the pads kept
# The margin is the padding's own, since the repair would otherwise pad these
# registers on up to the general margin, and swap the pads to a slower flavour.
if {[llength $pads]} {
    set_dont_touch $pads
}
repair_timing -hold -hold_margin $window_hold_target

# Repair the setup that the padding took, with the pads kept
# A pad on a register behind a heavily loaded gate left that gate's slew
# unrepaired (an AND2 at 75 ps into the gather ready logic).
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
if {[llength $pads]} {
    unset_dont_touch $pads
}

# Speed up spine paths into the slices that near their port budgets
# The slices' views time these paths against the slices' own registers, so the
# repairs above see slack where the spine side runs close to a pin's budget.
# The final stage can only swap flavours on the routed wires, so here each
# cell on such a path may take any equivalent cell of another size or flavour.
set budget_values {}
set budgets {}
set sdc [open [file join [file dirname $env(SDC_FUNC)] csr_slice_func.sdc]]
while {[gets $sdc line] >= 0} {
    if {[regexp {^set (\w+) (\d+)$} $line -> name value]} {
        dict set budget_values $name $value
    } elseif {[regexp {^set_input_delay .* -max \$(\w+) \[get_ports \{?([^\]\}]*)\}?\]} $line -> name ports]
              && [dict exists $budget_values $name]} {
        foreach port $ports {
            lappend budgets $port [dict get $budget_values $name]
        }
    }
}
close $sdc
set clock_pins [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
    expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin}
}]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]] \
    / [llength $clock_pins]}]
proc spine_budget_figure {pin mean} {
    set path [find_timing_paths -through $pin -path_delay max]
    if {$path eq ""} {
        return -1e9
    }
    return [expr {[get_property $path arrival] - $mean}]
}
set resized 0
foreach slice [get_cells -filter "ref_name == csr_slice"] {
    foreach {pattern budget} $budgets {
        foreach pin [get_pins -quiet [get_full_name $slice]/$pattern] {
            set limit [expr {$budget - $port_budget_margin - $route_budget_allowance}]
            set figure [spine_budget_figure $pin $register_mean]
            if {$figure <= $limit} {
                continue
            }
            set before $figure
            set cell [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] \
                -filter "direction == output"] 0]]
            for {set depth 0} {$depth < $eco_depth && $figure > $limit && $cell ne ""} {incr depth} {
                if {[get_property $cell is_sequential] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} {
                    break
                }
                set master [get_property $cell ref_name]
                set best [list $figure $master]
                set own [lindex [get_lib_cells */$master] 0]
                regexp {^[A-Za-z0-9]*?(?=x\d)} $master family
                set names {}
                foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_*] {
                    set name [get_name $candidate]
                    if {$name in $names || [string match *xp* $name] || [string match *x1p* $name]
                        || ![sta::equiv_cells $own $candidate]} {
                        continue
                    }
                    lappend names $name
                    replace_cell $cell $name
                    set trial [spine_budget_figure $pin $register_mean]
                    if {$trial < [lindex $best 0] && [get_property $pin slack_min] >= $hold_margin} {
                        set best [list $trial $name]
                    }
                }
                replace_cell $cell [lindex $best 1]
                set figure [spine_budget_figure $pin $register_mean]
                incr resized
                set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
                set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] \
                    -filter "direction == output"] 0]
                set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
            }
            puts [format "route: %s %.1f to %.1f ps of %s" [get_full_name $pin] $before $figure $budget]
        }
    }
}
puts "route: $resized cells sized for the slice input budgets"

# Pad the slices' outputs to the slices' hold budget
# Each slice was closed with its outputs captured no later than its mean
# register, and flat timing holds each output to that with a margin. The
# top's own hold check sees the slice through its view, whose clock-to-output
# leaves these paths well inside the top's margin, so short wires from a
# slice pin to a station register get a delay cell at the register here.
set slice_lib [lsearch -inline -glob $env(LIBS_FAST) *csr_slice*]
set budget_pads 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [get_pins [$inst getName]/clk]
    lassign [slice_register_window $slice_lib [get_property $clock_pin slew_min_rise]] early late
    with_output_to_variable text {report_arrival -scene ff -digits 3 $clock_pin}
    if {![regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text -> pin_late]} {
        error "route: no fast-corner arrival at [get_full_name $clock_pin]"
    }
    set reference [expr {$pin_late + ($early + $late) / 2 + $slice_reference_offset}]
    foreach pin [get_pins [$inst getName]/* -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [get_full_name $pin] eq "[$inst getName]/scan_out"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set count 0
            while {$count < $slice_hold_pad_limit} {
                set required [expr {[get_property $pin arrival_min_fall] - [get_property $pin slack_min_fall]}]
                set required [expr {max($required, [get_property $pin arrival_min_rise] - [get_property $pin slack_min_rise])}]
                if {$reference + 8.0 - $required >= $slice_hold_budget_margin || [get_property $load slack_max] < $setup_margin} {
                    break
                }
                insert_buffer -load_pins $load -buffer_cell $slice_hold_pad_cell -buffer_name slice_hold_pad \
                    -net_name slice_hold_pad
                incr count
                incr budget_pads
            }
        }
    }
}
puts "route: $budget_pads delay cells at the slices' outputs for their hold budget"

set bare 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$term getName] eq "clk"} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] > 1 || ([llength $cells] == 1 && ![string match BUF* [lindex $cells 0]])} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name route_port_buffer \
            -net_name route_port_net
        incr bare
    }
}
puts "route: $bare bare ports buffered"
detailed_placement
global_route -end_incremental

# Detailed route
detailed_route -output_drc [report_file 5_route_drc.rpt] -verbose 1

# Repair on the routed wires against the final stage's slew limit
# That repair buffers the long test_mode net to the north slices. Against the
# kit's limit alone, its new wire was rerouted on M5 in release 1.6's first
# build and read 378 ps of slew at sign-off, past what the final stage's
# flavour swap mends.
set_max_transition $slew_eco_limit [current_design]
run_hook routed
check_placement -verbose

# Save before extraction, which drops the router's patches
write_stage 5_route

# Reports on extracted wires
read_extracted 5_route
report_stage 5_route
report_corners 5_route
report_clock_arrivals 5_route [clock_sink_groups]
