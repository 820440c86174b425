# Layout netlist for simulation

# Read the kit, the macros and the layout
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write the cells and their nets
write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"
