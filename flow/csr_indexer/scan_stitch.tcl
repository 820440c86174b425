# csr_indexer scan stitch

# Find the cell that drives a net
proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Leave the divider out of the chains
# Its output is the AXI clock, which must carry no scan data, and in test the
# mux bypasses it. Its scan input is tied low.
set divider [clock_divider_register]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] [$divider getName]_scan_tie]
$tie setLocation {*}[$divider getLocation]
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block [$divider getName]_scan_low]
[$tie findITerm L] connect $tie_net
[$divider findITerm SI] connect $tie_net
puts "scan stitch: [$divider getName] left out, scan input tied low"

# Collect the top's scan flops with their places
# Falling-edge flops go to the ends of the chains, so that no lockup latch is needed.
set flops {}
set falling {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || $inst eq $divider || [string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
    } else {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# Take the scan inputs that no slice uses, each with its scan output
set chain_inputs {}
set chain_outputs {}
foreach name [bus_bits scan_in] {
    if {[llength [[[$block findBTerm $name] getNet] getITerms]] == 0} {
        lappend chain_inputs $name
        lappend chain_outputs [string map {scan_in scan_out} $name]
    }
}
if {[llength $chain_inputs] == 0} {
    error "scan stitch: every scan input is already in use"
}
set chain_count [llength $chain_inputs]
set chain_length [expr {int(ceil([llength $flops] / double($chain_count)))}]
set listing [open [report_file scan_chains.txt] w]

# Cut the flops into bands from west to east, one chain each
# A chain runs north through the west half of its band and back south through
# the east half, so that both of its ends lie near the scan pins on the south edge.
set flops [lsort -real -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set half [expr {[llength $band] / 2}]
    set northward [lsort -real -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set southward [lsort -real -decreasing -index 2 [lrange $band $half end]]
    set ordered [lmap flop [concat $northward $southward] {lindex $flop 0}]
    set ordered [concat $ordered [lrange $falling [expr {$chain * [llength $falling] / $chain_count}] \
        [expr {($chain + 1) * [llength $falling] / $chain_count - 1}]]]

    # A chain must not end on a synchronizer's first stage
    if {[string match {*_sync.first_q*} [[lindex $ordered end] getName]]} {
        set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
    }

    # Join scan_in, the flops and scan_out
    set previous [[$block findBTerm [lindex $chain_inputs $chain]] getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Hand the port buffer from its tie to the chain, and drop the buffers that
    # carried the tie and now drive nothing
    set port_buffer [output_driver [[$block findBTerm [lindex $chain_outputs $chain]] getNet]]
    if {$port_buffer eq "" || [$port_buffer findITerm A] eq "NULL"} {
        error "scan stitch: [lindex $chain_outputs $chain] is not driven by a buffer"
    }
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] connect $previous
    while {[llength [$tie_net getITerms]] == 1} {
        set stale [output_driver $tie_net]
        if {$stale eq "" || [$stale findITerm A] eq "NULL"} {
            break
        }
        set next_net [[$stale findITerm A] getNet]
        odb::dbInst_destroy $stale
        odb::dbNet_destroy $tie_net
        set tie_net $next_net
    }
    puts $listing "chain [lindex $chain_inputs $chain] [lindex $chain_outputs $chain] length [llength $ordered]"
    foreach inst $ordered {
        puts $listing "  [$inst getName]"
    }
    puts "scan stitch: chain [lindex $chain_inputs $chain] -> [lindex $chain_outputs $chain], [llength $ordered] flops"
}
close $listing
