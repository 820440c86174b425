# Layout picture

set stage $::env(STAGE)
set image [file normalize [file join $::env(BUILD_DIR) images $stage.png]]
file mkdir [file dirname $image]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [file join $::env(BUILD_DIR) $stage.def]

# Draw cells and macros, with the M5 and M6 straps
# Without a window the picture takes its display options one by one.
set options {
    {Layers/M1 false} {Layers/M2 false} {Layers/M3 false} {Layers/M4 false}
    {Layers/M7 false} {Layers/V1 false} {Layers/V2 false} {Layers/V3 false}
    {Layers/V4 false} {Layers/V5 false} {Nets/Signal false} {Nets/Clock false}
}
set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "image: $image"
