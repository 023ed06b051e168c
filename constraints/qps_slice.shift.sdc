# Slice constraints, scan shift mode

# Shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Shift mode
# Hold scan on, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Data ports
# Functional ports are held by the tester in shift, and take the scan budget.
set slice_inputs [get_ports {dispatch_valid dispatch_descriptor* dispatch_config* dispatch_stamp* time_now* verdict_credit dequeue_* access_valid access_write access_address* access_write_data* rst_core_n}]
set slice_outputs [get_ports {dispatch_credit verdict_valid verdict_data* event_* access_done access_read_data*}]
set_input_delay {*}$outside -max 2000 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 2000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
