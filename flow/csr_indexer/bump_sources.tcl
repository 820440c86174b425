# csr_indexer bump sources

# Assumed bumps
# One bump per rail in every 50 um cell, VSS offset from VDD by half a pitch
# in both directions. Each is a 16 um pad that feeds every M9 strap of its
# rail running under it, so each strap gets points along the pad.
set bump_pitch 50.0
set pad_size 16.0
set point_step 6.0
set bump_layer M9
set marker "# Bump sources"

lassign $argv def_file toml_file
if {$def_file eq "" || $toml_file eq ""} {
    error "usage: tclsh bump_sources.tcl GRID.def CONFIG.toml"
}

# Read the die and the rail straps from the DEF
set units 1000.0
set net ""
set straps [dict create VDD {} VSS {}]
set in_special 0
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
        set units [expr {double($value)}]
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $units}}]
    } elseif {[string match "SPECIALNETS*" $line]} {
        set in_special 1
    } elseif {[string match "END SPECIALNETS*" $line]} {
        set in_special 0
    } elseif {$in_special && [regexp {^\s*- (\S+)} $line -> name]} {
        set net $name
    } elseif {$in_special && [dict exists $straps $net] && \
              [regexp "$bump_layer (\\d+) \\+ SHAPE STRIPE \\( (\\d+) (\\d+) \\) \\( (\\d+) (\\d+) \\)" $line -> width x0 y0 x1 y1] && $x0 == $x1} {
        dict lappend straps $net [list [expr {$x0 / $units}] [expr {min($y0, $y1) / $units}] [expr {max($y0, $y1) / $units}]]
    }
}
close $handle
if {![info exists die]} {
    error "bump sources: no DIEAREA in $def_file"
}

# Place the bumps and collect the points on their rail's straps
lassign $die die_x0 die_y0 die_x1 die_y1
set offsets [dict create VDD [expr {$bump_pitch / 2}] VSS $bump_pitch]
set sources [dict create]
dict for {rail offset} $offsets {
    if {![llength [dict get $straps $rail]]} {
        error "bump sources: no $bump_layer straps of $rail in $def_file"
    }
    set points {}
    set bumps 0
    for {set bump_y [expr {$die_y0 + $offset}]} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $bump_pitch}]} {
        for {set bump_x [expr {$die_x0 + $offset}]} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $bump_pitch}]} {
            set fed 0
            foreach strap [dict get $straps $rail] {
                lassign $strap x y_low y_high
                if {abs($x - $bump_x) > $pad_size / 2} {
                    continue
                }
                foreach step {-1 0 1} {
                    set y [expr {$bump_y + $step * $point_step}]
                    if {$y >= $y_low && $y <= $y_high} {
                        lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x $y]
                        set fed 1
                    }
                }
            }
            if {!$fed} {
                error [format "bump sources: no %s strap under the %s bump at (%.1f, %.1f)" $bump_layer $rail $bump_x $bump_y]
            }
            incr bumps
        }
    }
    dict set sources $rail $points
    puts "bump sources: $rail $bumps bumps, [llength $points] points"
}

# Replace the table after the marker
set handle [open $toml_file]
set text [read $handle]
close $handle
set cut [string first $marker $text]
if {$cut >= 0} {
    set text [string range $text 0 [expr {$cut - 1}]]
}
set text "[string trimright $text]\n\n$marker, written by flow/csr_indexer/bump_sources.tcl from the\n"
append text "# floorplan's grid: do not edit by hand, run it again after a grid change.\n"
append text "# One bump per rail in every [expr {int($bump_pitch)}] um cell, VSS offset by half a pitch.\n"
append text "\[power\]\n"
dict for {rail points} $sources {
    append text "sources.$rail = \[\n    [join $points ",\n    "],\n\]\n"
}
set handle [open $toml_file w]
puts -nonewline $handle $text
close $handle
puts "bump sources: wrote $toml_file"
