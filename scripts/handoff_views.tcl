# Hand-off views from a final database

set view $::env(HANDOFF_VIEW)
set top $::env(HANDOFF_TOP)
set output $::env(HANDOFF_OUT)

# Read the corner's libraries, where the view needs timing
if {[info exists ::env(HANDOFF_LIBS)]} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(HANDOFF_DB)
puts "handoff: $top from $::env(HANDOFF_DB), view $view"

switch -- $view {
    lef {
        # Block every layer in use, as the slice abstract does
        write_abstract_lef -bloat_occupied_layers $output
    }
    netlist {
        # Leave out cells without signal pins (fill, decap, taps)
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signals
                    }
                }
                if {!$signals} {
                    lappend physical [$master getName]
                }
            }
        }
        puts "handoff: [llength $physical] masters without signal pins left out"
        write_verilog -remove_cells $physical $output
    }
    liberty {
        # Drop the port drivers from the functional constraints
        # A driving cell on clk would be counted into every arc of the model,
        # and the integrating level times the ports with its own drivers.
        set sdc [file rootname $output].sdc
        set source [open $::env(HANDOFF_SDC)]
        set copy [open $sdc w]
        while {[gets $source line] >= 0} {
            if {![string match "set_driving_cell *" [string trim $line]]} {
                puts $copy $line
            }
        }
        close $source
        close $copy

        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        read_spef $::env(HANDOFF_SPEF)
        write_timing_model -library_name [file rootname [file tail $output]] -cell_name $top $output
        file delete $sdc
    }
    sdc {
        # Rewrite the signed-off constraints in the libraries' time unit
        # The sign-off run writes its constraints in ns, while the ASAP7
        # libraries and the project's own constraints are in ps.
        set_cmd_units -time ns
        read_sdc $::env(HANDOFF_SDC)
        set_cmd_units -time ps
        write_sdc -digits 6 $output
    }
    default {
        error "handoff: unknown view $view, expected lef, netlist, liberty or sdc"
    }
}
puts "handoff: wrote $output"
