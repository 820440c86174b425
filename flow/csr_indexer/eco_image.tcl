# csr_indexer ECO region picture

set def $::env(ECO_IMAGE_DEF)
set image [file normalize $::env(ECO_IMAGE)]
file mkdir [file dirname $image]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def

# Mark the counters' bit 31 flops, the spare groups in reach and the patch nets
select -type Inst -name {*count_q*31*} -highlight 0
foreach group {2 3 4 5 8} {
    select -type Inst -name spare_${group}_* -highlight 1
}
if {[info exists ::env(ECO_IMAGE_NETS)]} {
    set nets [open $::env(ECO_IMAGE_NETS)]
    foreach name [split [string trim [read $nets]] "\n"] {
        select -type Net -name $name -highlight 2
    }
    close $nets
}

# Draw the AXI corner with cells and the lower metals
set options {
    {Nets/Power false} {Nets/Ground false} {Layers/M6 false} {Layers/M7 false}
    {Layers/M8 false} {Layers/M9 false} {Layers/V5 false} {Layers/V6 false} {Layers/V7 false}
    {Layers/V8 false} {Nets/Signal false} {Nets/Clock false}
}
save_image -area {40 0 175 24} -width 1600 {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "image: $image"
exit
