# csr_indexer scan shift mode

# Core clock
# In shift, test_mode puts clk on the AXI domain too, so clk is the only clock.
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift holds scan_en high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high through test, which selects clk at the AXI clock mux.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# Every port gets half the shift period, counted from the neighbours'
# registers as in the functional mode.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] neighbour_clocks.tcl]
set core [at_mean_arrival clk]
set core_offsets [neighbour_offsets $core]
neighbour_input_delay $core $core_offsets [expr {0.5 * $period}] [all_inputs -no_clocks]
neighbour_output_delay $core $core_offsets [expr {0.5 * $period}] [all_outputs]

# AXI reset synchronizer
# Shift holds scan_en high, so the synchronizer's first stage takes its scan
# input and never samples axi_rst_n at its D pin, which needs no hold check.
set_false_path -hold -from [get_ports axi_rst_n] -to [get_pins {u_axi_rst_sync.first_q*/D}]
