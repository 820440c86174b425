# Repair on routed wires

# Repair hold and setup on extracted wires, and route the changes again.
# The global routes underrate the clock wires to the SRAMs, whose 50 ps hold
# then misses at the fast corner once the wires are extracted.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
