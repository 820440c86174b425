# csr_indexer functional mode

# Core clock
set period 709.2
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# AXI clock
# The divider's register feeds the test clock mux, and the generated clock sits
# on the mux output, because the tree builder fails on one at the register.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins {u_axi_clock_mux.u_mux/Y}]
set_clock_uncertainty -setup 21 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift is off in functional operation, so shift paths are timed in the
# shift mode only.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional operation, which selects the divided clock.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# Every delay counts from the neighbours' registers, which the clock reaches
# later than this block's reference register.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] neighbour_clocks.tcl]
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set core_offsets [neighbour_offsets $core]
set axi_offsets [neighbour_offsets $axi]

# Ingest
neighbour_input_delay $core $core_offsets 285 [get_ports {in_valid[*] in_data[*] in_last[*]}]
neighbour_output_delay $core $core_offsets 285 [get_ports {in_ready[*]}]

# Window requests
neighbour_input_delay $core $core_offsets 390 [get_ports {req_valid req_desc[*]}]
neighbour_output_delay $core $core_offsets 390 [get_ports req_ready]

# Gather output
neighbour_input_delay $core $core_offsets 320 [get_ports {out_ready[*]}]
neighbour_output_delay $core $core_offsets 320 [get_ports {out_valid[*] out_data[*]}]

# Core reset and divider phase
neighbour_input_delay $core $core_offsets [expr {0.5 * $period}] [get_ports rst_n]
neighbour_output_delay $core $core_offsets [expr {0.5 * $period}] [get_ports div_phase]

# Test
neighbour_input_delay $core $core_offsets [expr {0.5 * $period}] [get_ports {test_mode scan_en scan_in[*]}]
neighbour_output_delay $core $core_offsets [expr {0.5 * $period}] [get_ports {scan_out[*]}]

# Scan data through the slices
# The slice views are written with scan_en free, so they carry the shift
# arcs at their scan pins. A slice never selects its scan inputs in this mode,
# because scan_en is held low, so the setup of these paths is timed in the
# shift mode alone. Their hold stays checked.
set_false_path -setup -to [get_pins {u_slice*/scan_in[*]}]
set_false_path -setup -through [get_pins {u_slice*/scan_out[*]}]

# AXI4-Lite
set axi_inputs [get_ports {axi_rst_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
neighbour_input_delay $axi $axi_offsets 700 $axi_inputs
neighbour_output_delay $axi $axi_offsets 700 $axi_outputs

# AXI output gate
# The gate flag is a clk register that rises only on clk edges at which
# axi_clk rises, as the testbench asserts, and falls only in reset. Its paths
# to the AXI outputs therefore get one axi_clk period, two clk cycles.
set axi_gate [get_cells {u_clock_divider.open_q*}]
set_multicycle_path -setup 2 -start -from $axi_gate -to $axi_outputs
set_multicycle_path -hold 1 -start -from $axi_gate -to $axi_outputs

# AXI reset into the divider clear
# axi_rst_n reaches the divider clear through a two-flop synchronizer on clk,
# because axi_clk stops while the divider is cleared and no axi_clk edge can
# sample it then. The first stage may go metastable, so the path gets one
# axi_clk period and no hold check. Both ends keep their clock latency,
# because the port delay already counts from the AXI registers' mean arrival,
# which lies some 120 ps after the clk registers'.
set axi_reset_sync [get_pins {u_axi_rst_sync.first_q*/D}]
set_max_delay [expr {2 * $period}] -from [get_ports axi_rst_n] -to $axi_reset_sync
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_reset_sync
