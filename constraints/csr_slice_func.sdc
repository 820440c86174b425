# csr_slice functional mode

# Core clock
set period 709.2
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
# Scan shift and test mode are off in functional operation, so scan paths and the SRAM
# chip-enable override are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets
# Outside delays in ps, from the Cheraw-CSR floorplan, section Slice port
# budgets. The test ports keep half the period, as at the top.
set ingest_in 300
set ingest_out 390
set event_out 400
set config_in 400
set reset_in 300
set test_in [expr {0.5 * $period}]
set test_out [expr {0.5 * $period}]
set request_in 220
set request_out 280
set gather_in 240
set gather_out 370

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingest
set_input_delay {*}$outside -max $ingest_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$outside -max $ingest_out [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Counter events
set_output_delay {*}$outside -max $event_out [get_ports {evt_nonzero[*] evt_bank_stall[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_nonzero[*] evt_bank_stall[*]}]

# Configuration
set_input_delay {*}$outside -max $config_in [get_ports {cfg_threshold[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_threshold[*]}]

# Reset
set_input_delay {*}$outside -max $reset_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test
set_input_delay {*}$outside -max $test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $test_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Requests
set_input_delay {*}$outside -max $request_in [get_ports {req_valid req_desc[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_desc[*]}]
set_output_delay {*}$outside -max $request_out [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Gather output
set_input_delay {*}$outside -max $gather_in [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max $gather_out [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]
