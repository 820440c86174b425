# csr_indexer wrap flag picture

set def $::env(FLAG_IMAGE_DEF)
set image [file normalize $::env(FLAG_IMAGE)]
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

# Find the wrap terms and the flag
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_axi_regs\.(g_slice\\?\[\d\\?\]\.u_\w+\.wrap_q|wrapped_q)} [$inst getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 17} {
    fail "found [llength $flops] wrap flag flops, expected 17"
}

# Frame them and the counters around them
set margin [ord::microns_to_dbu 20.0]
set die [$block getDieArea]
set xs {}
set ys {}
foreach inst $flops {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    puts [format "image: %s at (%.2f, %.2f)" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
set area [lmap value [list \
    [expr {max([tcl::mathfunc::min {*}$xs] - $margin, [$die xMin])}] \
    [expr {max([tcl::mathfunc::min {*}$ys] - $margin, [$die yMin])}] \
    [expr {min([tcl::mathfunc::max {*}$xs] + $margin, [$die xMax])}] \
    [expr {min([tcl::mathfunc::max {*}$ys] + $margin, [$die yMax])}]] {
    ord::dbu_to_microns $value
}]

# Mark the counters, the spare groups and the seventeen flops
select -type Inst -name {u_axi_regs.g_slice*count_q*} -highlight 3
select -type Inst -name spare_* -highlight 1
foreach inst $flops {
    select -type Inst -name [$inst getName] -highlight 0
}

# Draw the corner with cells only
set options {
    {Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false}
}
puts [format "image: %d flops, area %.1f %.1f %.1f %.1f um" [llength $flops] {*}$area]
save_image -area $area -width 1600 {*}[concat {*}[lmap option $options {list -display_option $option}]] $image
puts "image: $image"
exit
