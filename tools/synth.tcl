# Synthesis with gatesyn

set block $env(BLOCK)
set out $env(BUILD_DIR)
puts "synthesis: $block, libraries at the slow corner"
set_thread_count $env(THREADS)

# Libraries, RVT first, macros last
foreach lib $env(LIBS_SLOW) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}

# Bar flops without a scan twin, latches and the platform's weak cells
# Flops stay RVT, so that the scan swap and the clock tree see one flavour.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL
    SDF* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as the RTL names them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $block {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# Keep the revision cells
# Synthesis would drop the unused tie of each bit and may share the other, so
# both ties and the bit's net are held for a metal-only change of the bit.
set revision_cells [get_cells -quiet {u_axi_regs.g_revision*.u_revision.u_*}]
if {[llength $revision_cells] > 0} {
    set_dont_touch $revision_cells
    set_dont_touch [get_nets {u_axi_regs.g_revision*.u_revision.level}]
}

# Synthesize
file mkdir $out/synth
synthesize -stages $out/synth/stages
report_results
report_results > $out/synth/results.rpt
report_cell_usage -flat > $out/synth/cells.rpt
report_estimate -path_count 4 > $out/synth/estimate.rpt
report_checks -path_count 20 > $out/synth/paths.rpt

# Netlist
write_netlist $out/1_synth.v
write_register_record $out/synth/registers.tsv
puts "synthesis: wrote $out/1_synth.v"
