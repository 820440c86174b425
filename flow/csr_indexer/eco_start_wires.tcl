# csr_indexer ECO start wiring of the patch nets

source $env(FLOW_DIR)/eco_wires.tcl
set scratch [file join $env(BUILD_DIR) scratch]
file mkdir $scratch
read_db [file join $env(START_DIR) 6_final.odb]
set block [ord::get_db_block]

# Write the pins and wiring that each patch net had at the start
# A net that only gains pins keeps this wiring, and the scratch session
# routes a branch to it.
set patch_nets [read_patch_nets [file join $env(BUILD_DIR) patch_nets.txt]]
set handle [open [file join $scratch start_wires.txt] w]
puts $handle "# Start wiring of the patch nets, written by flow/csr_indexer/eco_start_wires.tcl"
set found 0
foreach net [$block getNets] {
    set name [plain_name [$net getName]]
    if {![dict exists $patch_nets $name]} {
        continue
    }
    puts $handle "net $name"
    foreach iterm [$net getITerms] {
        puts $handle "pin [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        puts $handle "port [plain_name [$bterm getName]]"
    }
    if {[$net getWire] ne "NULL"} {
        foreach line [wire_ops [$net getWire]] {
            puts $handle $line
        }
    }
    puts $handle "end"
    incr found
}
close $handle
puts "eco_start_wires: $found of [dict size $patch_nets] patch nets are in the start"
