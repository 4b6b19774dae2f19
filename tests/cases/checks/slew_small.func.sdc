create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# the grade's transition limits
set_max_transition 150 [current_design]
set_max_transition 60 -clock_path [all_clocks]
set_max_transition 150 -data_path [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay 500 -clock clk [get_ports {d enable scan_en}]
set_output_delay 500 -clock clk [get_ports q]
