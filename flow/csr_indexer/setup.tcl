# csr_indexer session setup

source $env(FLOW_DIR)/settings.tcl
source $env(COMMON_DIR)/hooks.tcl
source $env(COMMON_DIR)/stage.tcl
file mkdir [file join $env(BUILD_DIR) reports]

# Collect the bits of a bus by index
proc bus_bits {bus} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$term getName] -> bit]} {
            lappend bits [list $bit [$term getName]]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Kit, slice abstract and slow libraries
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $env(LIBS_SLOW) {
    read_liberty $lib
}

# Keep repairs off the kit's weak cells, flops and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

# Design, from the netlist or the previous stage
if {$previous_stage eq "1_synth"} {
    read_verilog $env(BUILD_DIR)/1_synth.v
    link_design $env(BLOCK)
} else {
    read_stage $previous_stage
}
read_sdc $env(SDC_FUNC)
source $env(PLATFORM_DIR)/setRC.tcl
puts "setup: $env(BLOCK) from $previous_stage"
