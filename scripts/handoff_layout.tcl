# Abstract against the final layout

set level $::env(HANDOFF_LEVEL)
set abstract $::env(HANDOFF_LEF)
set pins_out $::env(HANDOFF_PINS)

# Read the kit, the abstract under test, then the level's final DEF
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_lef $abstract
read_def $::env(HANDOFF_DEF)

set passed 0
set failed 0
proc judge {ok line} {
    if {$ok} {
        incr ::passed
        puts "PASS $line"
    } else {
        incr ::failed
        puts "FAIL $line"
    }
}

set db [ord::get_db]
set block [[$db getChip] getBlock]
set units [$block getDefUnits]
set master [$db findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL $abstract holds no macro $level"
    exit 1
}
proc microns {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}
proc box_text {layer box} {
    return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Compare the outline with the die
set die [$block getDieArea]
set outline "[microns [$master getWidth]] x [microns [$master getHeight]] um"
set die_text "[microns [$die dx]] x [microns [$die dy]] um"
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "$level outline: LEF $outline, DEF die $die_text"
set origin_x [$die xMin]
set origin_y [$die yMin]

# Collect the DEF's pin shapes, relative to the die corner
set def_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set moved [odb::Rect]
            $moved init [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]
            lappend shapes [box_text [[$box getTechLayer] getName] $moved]
        }
    }
    dict set def_pins [$bterm getName] [lsort $shapes]
}

# Compare each LEF pin with the DEF pin of that name
set lef_pins {}
set report [open $pins_out w]
puts $report "outline $level [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text [[$box getTechLayer] getName] $box]
        }
    }
    set shapes [lsort $shapes]
    dict set lef_pins $name $shapes
    foreach shape $shapes {
        puts $report "pin $name $shape"
    }
}

set moved {}
set missing {}
dict for {name shapes} $lef_pins {
    if {![dict exists $def_pins $name]} {
        lappend missing $name
    } elseif {$shapes ne [dict get $def_pins $name]} {
        lappend moved "$name (LEF [join $shapes {, }]; DEF [join [dict get $def_pins $name] {, }])"
    }
}
set extra {}
foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} {
        lappend extra $name
    }
}
judge [expr {![llength $missing] && ![llength $extra]}] \
    "$level pins: [dict size $lef_pins] in the LEF, [dict size $def_pins] in the DEF, [llength $missing] missing from the DEF, [llength $extra] missing from the LEF"
judge [expr {![llength $moved]}] "$level pin shapes: [llength $moved] of [dict size $lef_pins] differ from the DEF"
foreach line [lrange $moved 0 9] {
    puts "  $line"
}

# List the blocks placed in the level, for the GDS check
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getType] eq "BLOCK"} {
        set location [$instance getLocation]
        puts $report [format "placed %s %s %s %s %s" [$instance getName] [[$instance getMaster] getName] \
            [microns [expr {[lindex $location 0] - $origin_x}]] [microns [expr {[lindex $location 1] - $origin_y}]] \
            [$instance getOrient]]
    }
}
close $report

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
