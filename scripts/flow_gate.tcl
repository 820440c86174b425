# Flow result gate

# Read the routed layout at one corner
# A session loads one corner only, because with two loaded a divided clock
# takes the slow corner's latency at the fast one too and shows false hold misses.
set corner $::env(GATE_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libs [expr {$corner eq "ss" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# Leave the spare flops out
# They hold no data and sit on clock leaves only for a later fix. The
# constraints pick their reference register from every clock pin before the
# wires are read here, and on the release 1.5 top that pick was a spare flop,
# 13 ps less favourable to the request inputs than the sign-off's own pick.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr spare_flops
    }
}
puts "gate: $spare_flops spare flops left out"

# Read the constraints of the main mode
puts "gate: constraints $::env(SDC_FUNC)"
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
puts "gate: constraints read"

# Report a figure in one parsable line
proc figure {name value} {
    puts "GATE $name $value"
}

# Take the worst slack from the per-group summary
proc worst_slack_of {delay} {
    set file [file join $::env(GATE_OUT) slack_$::corner.$delay.rpt]
    report_checks -path_delay $delay -format slack_only -digits 1 > $file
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

set spef [file join $::env(GATE_OUT) gate.spef]
if {$corner eq "ss"} {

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
    # A level without supply pins is fed from bumps on its top straps, so it is
    # checked for islands only.
    foreach net {VDD VSS} {
        set pins [llength [[$block findNet $net] getBTerms]]
        set options [expr {$pins > 0 ? {} : {-dont_require_terminals}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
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
        set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$count >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 10} {
                puts "gate: unrouted [$net getName]"
            }
        }
    }
    figure unrouted_nets $unrouted

    # Extract the routed wires once, for both corners
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}

# Time the extracted wires
read_spef $spef
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted wires
# Their reference registers are picked by clock arrival, which the wires
# move, so the pick is made on the wires, as the sign-off makes it.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$corner eq "ss"} {
    figure setup_wns_ps [worst_slack_of max]
    figure hold_wns_ss_ps [worst_slack_of min]
    report_checks -path_delay max -digits 1 -format full_clock_expanded
} else {
    figure hold_wns_ff_ps [worst_slack_of min]
    report_checks -path_delay min -digits 1 -format full_clock_expanded
}
puts "gate: done"
