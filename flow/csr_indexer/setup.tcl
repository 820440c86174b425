# csr_indexer session setup

source $env(FLOW_DIR)/settings.tcl
source $env(COMMON_DIR)/hooks.tcl
source $env(COMMON_DIR)/stage.tcl
file mkdir [file join $env(BUILD_DIR) reports]

# Collect the bits of a bus by index
proc bus_bits {bus} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
            lappend bits [list $bit [$term getName]]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Kit, slice abstract and libraries at the slow and fast corners
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners ss ff
foreach lib $env(LIBS_SLOW) {
    read_liberty -corner ss $lib
}
foreach lib $env(LIBS_FAST) {
    read_liberty -corner ff $lib
}

# Keep repairs off the kit's weak cells, flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

# Design, from the netlist or the previous stage
if {$previous_stage eq "1_synth"} {
    read_verilog $env(BUILD_DIR)/1_synth.v
    link_design $env(BLOCK)
} else {
    read_stage $previous_stage
}
# Constraints and wire values
# The layout frees scan_en, because under case analysis repair leaves its net
# unbuffered. Its paths belong to the shift mode, whose 5 ns period they meet
# easily, so the functional timing here leaves them out.
proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    source $::env(PLATFORM_DIR)/setRC.tcl
}
read_constraints
puts "setup: $env(BLOCK) from $previous_stage"

# Repair hold with the delay cells first, then with buffers
# The input ports' paths are left to the second pass. Their hold and setup
# are both counted from the reference register's clock without pessimism
# removal, and a delay cell behind a port's long wire costs about twice its
# fast-corner delay in setup.
proc repair_hold_with_delay_cells {margin} {
    set inputs [get_ports -filter "direction == input"]
    set_false_path -hold -from $inputs
    unset_dont_use $::hold_cells
    set_dont_use $::hold_barred
    repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin
    unset_dont_use $::hold_barred
    set_dont_use $::hold_cells
    unset_path_exceptions -hold -from $inputs
    repair_timing -hold -hold_margin $margin
}

# Earliest and latest register of the slice's own tree
# The slice view gives them by the slew at its clock pin.
proc slice_register_window {lib slew} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set window {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $kind]
        if {![regexp $pattern $text -> template values]} {
            error "setup: no $kind in $lib"
        }
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template] $text -> slews
        set slews [split $slews ,]
        set values [split $values ,]
        set index 0
        while {$index < [llength $slews] - 2 && [lindex $slews [expr {$index + 1}]] < $slew} {
            incr index
        }
        lassign [lrange $slews $index [expr {$index + 1}]] low high
        lassign [lrange $values $index [expr {$index + 1}]] low_value high_value
        lappend window [expr {$low_value + ($high_value - $low_value) * ($slew - $low) / ($high - $low)}]
    }
    return $window
}

# Clock arrivals by group of sinks, late at the slow corner and early at the fast one
proc report_clock_arrivals {name groups} {
    set report [open [report_file ${name}_clock.rpt] w]
    foreach {group pins} $groups {
        foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
            set arrivals [lsort -real [lmap pin $pins {get_property $pin $property}]]
            set total 0.0
            foreach arrival $arrivals {
                set total [expr {$total + $arrival}]
            }
            set line [format "%s: %-6s %s %5d sinks, from %.1f to %.1f ps, mean %.1f ps" $name $group $corner \
                [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}]]
            puts $line
            puts $report $line
        }
    }
    close $report
}

# The cell that drives the AXI clock, where its generated clock is defined
proc clock_mux_cell {} {
    set pin [get_property [get_clocks axi_clk] sources]
    return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

# The divider register, behind the mux's functional input
# The mux's other inputs, the test clock and the select, reach no register.
proc clock_divider_register {} {
    return [lindex [clock_divider_trace] 1]
}

# The mux's functional input and the divider register behind it
proc clock_divider_trace {} {
    set mux [clock_mux_cell]
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $clock_net} {
            continue
        }
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[[$driver getMaster] isSequential]} {
                return [list $iterm $driver]
            }
            set net "NULL"
            foreach other [$driver getITerms] {
                if {[$other isInputSignal]} {
                    set net [$other getNet]
                    break
                }
            }
        }
    }
    error "found no register behind the AXI clock mux"
}

# Clock pins of the slices, the spine registers and the AXI registers
# The divider register is a clock source and belongs to none of them.
proc clock_sink_groups {} {
    set divider [[clock_divider_register] getName]
    set slices {}
    set spine {}
    set axi {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {$name eq $divider || [string match spare_* $name]} {
            continue
        }
        if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
            lappend slices $pin
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
        if {[lsearch -exact $clocks axi_clk] >= 0} {
            lappend axi $pin
        } elseif {[lsearch -exact $clocks clk] >= 0} {
            lappend spine $pin
        }
    }
    return [list slice $slices spine $spine axi $axi]
}

# Slack at each corner, and the top's own cells against the core left by the slices
proc report_corners {name} {
    set report [open [report_file ${name}_corners.rpt] w]
    foreach corner [sta::corners] {
        set corner_name [$corner name]
        set line [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $corner_name \
            [sta::worst_slack -max -corner $corner_name] [sta::total_negative_slack -max -corner $corner_name] \
            [sta::worst_slack -min -corner $corner_name]]
        puts $line
        puts $report $line
    }
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    set slice_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set slice_area [expr {$slice_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set line [format "%s: %d cells of the top's own, %.0f um2, %.1f%% of the core outside the slices" \
        $name $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $slice_area)}]]
    puts $line
    puts $report $line
    close $report
}
