# Slice constraints, functional mode

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Functional mode
# Hold scan off, so that shift paths stay out of functional timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Every slice port is registered here and in the top, and a transfer has
# 1076 ps after uncertainty. The top takes 700 ps of it: about 55 ps of
# clock-to-output at the slow corner, about 350 ps of buffered spine wire to
# the slice's pin edge, and up to 100 ps of skew between its registers and
# the slice's, with about 195 ps to spare. The slice keeps 376 ps for its
# port buffer and the wire to its port register, or from its output
# register to the pin.
set slice_inputs [get_ports {dispatch_valid dispatch_descriptor* dispatch_config* dispatch_stamp* time_now* verdict_credit dequeue_* access_valid access_write access_address* access_write_data* rst_core_n}]
set slice_outputs [get_ports {dispatch_credit verdict_valid verdict_data* event_* access_done access_read_data*}]

# Dispatch, time, verdict, event, dequeue and register access
set_input_delay {*}$outside -max 700 $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max 700 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# Scan ports
# Chains pass through the top's flops, so they carry the same budget as data.
set_input_delay {*}$outside -max 700 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
