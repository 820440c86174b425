# csr_indexer ECO region picture

set def $::env(ECO_IMAGE_DEF)
set image [file normalize $::env(ECO_IMAGE)]
file mkdir [file dirname $image]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Close the window on a failure, which would otherwise stay open
proc fail {message} {
    puts "image: FAIL $message"
    exit 1
}

# Read the patch nets
set list [open $::env(ECO_IMAGE_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
if {![llength $names]} {
    fail "$::env(ECO_IMAGE_NETS) names no net"
}

# Frame the cells on the patch nets and their surroundings
set margin [ord::microns_to_dbu 15.0]
set die [$block getDieArea]
set xs {}
set ys {}
set cells {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name in $def"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        lappend cells [$inst getName]
    }
}
if {![llength $xs]} {
    fail "the patch nets reach no cell"
}
set area [lmap value [list \
    [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$die xMin])}] \
    [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$die yMin])}] \
    [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$die xMax])}] \
    [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$die yMax])}]] {
    ord::dbu_to_microns $value
}]

# Mark the spare groups, the cells on the patch nets and the nets
select -type Inst -name spare_* -highlight 1
foreach name [lsort -unique $cells] {
    select -type Inst -name $name -highlight 0
}
foreach name $names {
    select -type Net -name $name -highlight 2
}

# Draw the region with cells and the lower metals
set options {
    {Nets/Power false} {Nets/Ground false} {Layers/M6 false} {Layers/M7 false}
    {Layers/M8 false} {Layers/M9 false} {Layers/V5 false} {Layers/V6 false} {Layers/V7 false}
    {Layers/V8 false} {Nets/Signal false} {Nets/Clock false}
}
puts [format "image: %d nets, %d cells, area %.1f %.1f %.1f %.1f um" \
    [llength $names] [llength [lsort -unique $cells]] {*}$area]
save_image -area $area -width 1600 {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "image: $image"
exit
