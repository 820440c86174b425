# csr_indexer ECO routing

source $env(COMMON_DIR)/stage.tcl
source $env(FLOW_DIR)/eco_wires.tcl
set_thread_count $env(THREADS)
read_stage 7_patch
set block [ord::get_db_block]
file mkdir [file join $env(BUILD_DIR) reports]

# Find the patch nets, which the patch left without wiring
set patch_nets [read_patch_nets [file join $env(BUILD_DIR) patch_nets.txt]]
set patch {}
foreach net [$block getNets] {
    set name [plain_name [$net getName]]
    if {[dict exists $patch_nets $name]} {
        dict set patch $name $net
    }
}
foreach name [dict keys $patch_nets] {
    if {![dict exists $patch $name]} {
        error "eco_route: patch net $name is not in the design"
    }
    if {[[dict get $patch $name] getWire] ne "NULL"} {
        error "eco_route: patch net $name still has wiring"
    }
}

# Read the wiring routed in the scratch session
set routed [read_net_blocks [file join $env(BUILD_DIR) scratch patch_wires.txt]]
if {[lsort [dict keys $routed]] ne [lsort [dict keys $patch]]} {
    error "eco_route: the scratch wiring does not cover exactly the patch nets"
}

# Splice the wiring and read it back
# The read-back must give the scratch session's steps, with the junction ids
# mapped, so the spliced geometry is the routed one exactly.
set shapes 0
dict for {name net} $patch {
    set ops [dict get $routed $name]
    if {![llength [lsearch -all -inline -not -regexp $ops {^wire }]]} {
        continue
    }
    set expected [encode_wire $net $ops]
    set actual [lmap fields [wire_ops [$net getWire]] {list {*}$fields}]
    if {$actual ne $expected} {
        error "eco_route: $name reads back other than it was routed"
    }
    incr shapes [llength [wire_shapes [$net getWire]]]
}
puts "eco_route: spliced [dict size $patch] patch nets, $shapes shapes"

# Save before any check, which could add markers
write_stage 7_route

# Check opens and unrouted patch nets
set unrouted {}
dict for {name net} $patch {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
set opens [check_wiring -verbose]
set antennas 0
foreach name [dict keys $patch] {
    incr antennas [check_antennas -net [[dict get $patch $name] getName]]
}
puts "eco_route: [llength $unrouted] unrouted patch nets, $opens wiring faults, $antennas antenna violations on patch nets"

# Check the rules around the patch and over the design
# The patch region is the box of the patch nets' wiring and pins, grown by
# 5 um, so that the neighbours of the new wires are checked too.
set region {}
dict for {name net} $patch {
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
        [expr {[$net getWire] eq "NULL" ? {} : [list [[$net getWire] getBBox]]}]] {
        if {$box eq "NULL"} {
            continue
        }
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$region eq ""} {
            set region $edges
        } else {
            set region [list [expr {min([lindex $region 0], [lindex $edges 0])}] \
                [expr {min([lindex $region 1], [lindex $edges 1])}] \
                [expr {max([lindex $region 2], [lindex $edges 2])}] \
                [expr {max([lindex $region 3], [lindex $edges 3])}]]
        }
    }
}
set margin [ord::microns_to_dbu 5.0]
lassign $region x1 y1 x2 y2
set die [$block getDieArea]
set region [list [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
    [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]]
proc count_violations {path} {
    set handle [open $path]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
drt::check_drc -box $region -output_file [report_file 7_route_drc_patch.rpt] -marker_name eco_patch
set region_violations [count_violations [report_file 7_route_drc_patch.rpt]]
drt::check_drc -output_file [report_file 7_route_drc.rpt]
set violations [count_violations [report_file 7_route_drc.rpt]]
puts [format "eco_route: %d violations in the patch region (%.1f %.1f) (%.1f %.1f) um, %d over the design" \
    $region_violations {*}[lmap edge $region {ord::dbu_to_microns $edge}] $violations]

if {[llength $unrouted] || $opens || $antennas || $region_violations || $violations} {
    error "eco_route: unrouted [lsort $unrouted], $opens wiring faults, $antennas antenna violations,\
        $violations router violations"
}
