# Asynchronous clock groups, which the check does not read
# Expect: cannot parse
current_design qps_top

# Clocks
create_clock -name clk_core -period 1111.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 35.0000 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_reg -period 10000.0000 [get_ports {clk_reg}]
set_clock_uncertainty -setup 35.0000 clk_reg
set_clock_uncertainty -hold 8.0000 clk_reg
set_propagated_clock [get_clocks {clk_reg}]

# Port budgets
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {in_valid}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {in_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 0.0000 -clock [get_clocks {clk_reg}] -min -add_delay -reference_pin [get_pins {u_register_port/u_acknowledge_sync/first_stage$_SDFF_PP0_/CLK}] [get_ports {reg_request}]
set_input_delay 5000.0000 -clock [get_clocks {clk_reg}] -max -add_delay -reference_pin [get_pins {u_register_port/u_acknowledge_sync/first_stage$_SDFF_PP0_/CLK}] [get_ports {reg_request}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {in_ready}]
set_output_delay 500.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_config_lookup/read_result[5]$_DFF_P_/CLK}] [get_ports {in_ready}]

# Reset and register port crossings
set_max_delay\
    -from [get_ports {rst_core_n}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_register_port/request_level$_SDFFE_PP0P_}]\
    -to [get_pins {u_register_block/u_request_sync/first_stage$_SDFF_PP0_/D}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_register_block/acknowledge_level$_SDFF_PP0_}]\
    -to [get_pins {u_register_port/u_acknowledge_sync/first_stage$_SDFF_PP0_/D}] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_register_port/hold_address[0]$_DFFE_PP_}]\
           [get_cells {u_register_port/hold_address[1]$_DFFE_PP_}]]\
    -to [list [get_pins {u_register_block/captured_address[0]$_DFF_P_/D}]\
           [get_pins {u_register_block/captured_address[1]$_DFF_P_/D}]] 1111.0000
set_false_path -hold\
    -from [get_cells {u_register_port/request_level$_SDFFE_PP0P_}]\
    -to [get_pins {u_register_block/u_request_sync/first_stage$_SDFF_PP0_/D}]
set_false_path -hold\
    -from [get_cells {u_register_block/acknowledge_level$_SDFF_PP0_}]\
    -to [get_pins {u_register_port/u_acknowledge_sync/first_stage$_SDFF_PP0_/D}]
set_false_path -hold\
    -from [list [get_cells {u_register_port/hold_address[0]$_DFFE_PP_}]\
           [get_cells {u_register_port/hold_address[1]$_DFFE_PP_}]]\
    -to [list [get_pins {u_register_block/captured_address[0]$_DFF_P_/D}]\
           [get_pins {u_register_block/captured_address[1]$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_ports {rst_core_n}]

set_clock_groups -asynchronous -group [get_clocks {clk_reg}] -group [get_clocks {clk_core}]

# Environment
set_load -pin_load 4.0000 [get_ports {in_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_valid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_2048x39/fakeram7_2048x39}]
