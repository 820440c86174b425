# Flow result gate

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners ss ff
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner ff $lib
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# Read the constraints of the main mode
puts "gate: constraints $::env(SDC_FUNC)"
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
puts "gate: constraints read"

# Report a figure in one parsable line
proc figure {name value} {
    puts "GATE $name $value"
}

# List unconstrained endpoints
# The lines between the two markers are counted by the calling script.
puts "gate: check_setup"
check_setup -unconstrained_endpoints -verbose
puts "gate: check_setup done"

# Check macro and cell placement
if {[catch {check_placement -verbose} message]} {
    puts "gate: $message"
    figure illegal_placement 1
} else {
    figure illegal_placement 0
}

# Check every supply net reaches the grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "gate: $message"
        figure unconnected_supply_$net 1
    } else {
        figure unconnected_supply_$net 0
    }
}

# Count signal nets with pins but no wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "gate: unrouted [$net getName]"
        }
    }
}
figure unrouted_nets $unrouted

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(GATE_OUT) gate.spef]
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
set_propagated_clock [all_clocks]

# Take the worst slack of a scene from the per-group summary
proc worst_slack_of {scene delay} {
    set file [file join $::env(GATE_OUT) slack_${scene}_${delay}.rpt]
    report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
figure setup_wns_ps [worst_slack_of ss max]
figure hold_wns_ss_ps [worst_slack_of ss min]
figure hold_wns_ff_ps [worst_slack_of ff min]
report_checks -path_delay max -scenes ss -digits 1 -format full_clock_expanded
report_checks -path_delay min -scenes ff -digits 1 -format full_clock_expanded
puts "gate: done"
