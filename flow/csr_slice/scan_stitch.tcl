# Scan chain stitch

# Split the scan flops into chains by location
# The flops are cut into equal horizontal bands, one chain each. A chain runs
# west along the lower half of its band and back east along the upper half, so
# both of its ends lie near the scan ports on the east edge. Falling-edge flops
# go last in their chain, so that no lockup latch is needed. Spare flops stay
# out of the chains.
set block [ord::get_db_block]
set rising {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match SDFH* $master]} {
        lappend rising $inst
    } elseif {[string match SDFL* $master]} {
        lappend falling $inst
    }
}
set flops [concat $rising $falling]
if {![llength $flops]} {
    error "scan stitch: no scan flops found"
}

proc flop_y {inst} {
    lindex [$inst getLocation] 1
}
proc flop_x {inst} {
    lindex [$inst getLocation] 0
}
proc by_location {insts axis order} {
    set keyed [lmap inst $insts {list [flop_$axis $inst] $inst}]
    return [lmap entry [lsort -integer -$order -index 0 $keyed] {lindex $entry 1}]
}

set ordered [by_location $rising y increasing]
set count [llength $rising]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $ordered $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [by_location [lrange $band 0 [expr {$half - 1}]] x decreasing]
    set inward [by_location [lrange $band $half end] x increasing]
    lappend chains [concat $outward $inward]
}

# Falling-edge flops join the chains in turn, at their ends
set chain 0
foreach inst [by_location $falling y increasing] {
    lset chains $chain [concat [lindex $chains $chain] [list $inst]]
    set chain [expr {($chain + 1) % $scan_chains}]
}

# Port nets
# scan_out stands tied low in the netlist until this step: its tie cell goes.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc free_output {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
    return $net
}

# Connect each chain
# SDFH and SDFL have only QN, so each flop passes on the complement of what it
# holds, and a chain of odd length inverts from scan_in to scan_out.
set listing [open [report_file scan_chains.txt] w]
set chain 0
foreach flops $chains {
    set source [port_net scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$inst getName].scan_q]
            [$inst findITerm QN] connect $source
        }
    }
    set out [free_output scan_out\[$chain\]]
    set bterm [$block findBTerm scan_out\[$chain\]]
    $bterm disconnect
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
    }
    $bterm connect $source
    set length [llength $flops]
    puts $listing "chain $chain length $length inverting [expr {$length % 2}]"
    foreach inst $flops {
        puts $listing "  [$inst getName]"
    }
    puts "scan stitch: chain $chain, $length flops, [expr {$length % 2 ? {inverting} : {not inverting}}]"
    incr chain
}
close $listing
