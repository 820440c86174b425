# csr_slice clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(COMMON_DIR)/scan_order.tcl
source $::env(COMMON_DIR)/spares.tcl
read_stage 3_place
read_constraints
run_hook cts

# Build the tree from LVT cells
# The clock wires are estimated on M5, where the tree is routed, and not with
# the kit's default, which is that of the thinnest layers. The spare flops
# leave the clock net until the tree stands, because the tree builder stops
# on a dont_touch sink.
release_spare_clocks
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# Pointer banks one stage early
# The tree clocks the pointer banks about 40 ps after the walk registers that
# their read data loads, which set the slice's worst setup. Each bank's leaf
# buffer is fed from one level higher. Paths into the banks keep over 70 ps.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set block [ord::get_db_block]
set found 0
set leaves {}

# List the banks before any buffer is removed
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        lappend banks $inst
    }
}
foreach inst $banks {
    set leaf [clock_driver [[$inst findITerm clk] getNet]]
    if {$leaf eq "NULL" || [[$leaf getMaster] getName] ni $cts_buffers} {
        error "cts: [$inst getName] is not clocked by a tree buffer"
    }
    incr found
    if {[$leaf getName] in $leaves} {
        continue
    }
    lappend leaves [$leaf getName]
    set parent [clock_driver [[$leaf findITerm A] getNet]]
    if {$parent eq "NULL"} {
        error "cts: leaf [$leaf getName] of [$inst getName] hangs on the clock port"
    }

    # Feed the leaf from the level above
    set upper_net [[$parent findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper_net
    puts "cts: [$inst getName] leaf [$leaf getName] now fed by [$upper_net getName]"

    # Remove a parent left without loads
    set parent_net [[$parent findITerm Y] getNet]
    if {[llength [$parent_net getITerms]] == 1} {
        puts "cts: removed [$parent getName], left without loads"
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $parent_net
    }
}
if {$found != 4} {
    error "cts: found $found pointer banks, expected 4"
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Hang each spare flop on its nearest leaf
connect_spare_clocks clk

# Re-order the scan chains by clock leaf
# The chains were stitched before the tree existed, so neighbours in a chain
# often sit on different leaves, and a hop into a later leaf needs hold
# buffers at the fast corner. Each chain keeps its flops and port ends.
estimate_parasitics -placement
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_ports [list scan_in\[$chain\] scan_out\[$chain\]]
}
scan_reorder $scan_ports [report_file scan_chains.txt]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > [report_file 4_cts_skew.rpt]
report_clock_latency > [report_file 4_cts_latency.rpt]
report_clock_skew

write_stage 4_cts
