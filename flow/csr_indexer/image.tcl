# csr_indexer layout picture

set stage $::env(STAGE)
set image [file normalize [file join $::env(BUILD_DIR) images $stage.png]]
file mkdir [file dirname $image]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [file join $::env(BUILD_DIR) $stage.def]

# Choose what to draw for the stage
# The supply straps cover the whole die, so they are left out. The clock tree
# shows from the clock stage on, and the signal wires once they are routed.
set options {
    {Nets/Power false} {Nets/Ground false} {Layers/M8 false} {Layers/M9 false}
    {Layers/V7 false} {Layers/V8 false}
}
if {$stage in {2_floorplan 3_place}} {
    lappend options {Nets/Signal false} {Nets/Clock false}
} elseif {$stage eq "4_cts"} {
    lappend options {Nets/Signal false}
}
save_image -width 1400 {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "image: $image"
