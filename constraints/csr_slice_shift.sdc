# csr_slice scan shift mode

# Shift clock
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

# The SRAM macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Test controls
# Every flop shifts in this mode, so only the scan paths are functional here.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high through shift and keeps the SRAMs disabled.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# The scan ports allow for the wire from the top's south pins, and the
# functional ports keep half the period.
set scan_in_delay 3000
set scan_out_delay 3000
set port_in [expr {0.5 * $period}]
set port_out [expr {0.5 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max $scan_in_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_in [get_ports {in_valid in_data[*] in_last cfg_threshold[*] rst_n req_valid req_desc[*] out_ready}]
set functional_out [get_ports {in_ready evt_nonzero[*] evt_bank_stall[*] req_ready out_valid out_data[*]}]
set_input_delay {*}$outside -max $port_in $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max $port_out $functional_out
set_output_delay {*}$outside -min 0 $functional_out
