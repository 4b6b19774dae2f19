# core clock, at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
source flow/sdc/macro_hold.sdc

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# grade: derates, transition limits
source build/grade/grade.sdc

# ring and core crossings
# The functional crossings keep their one-core-period bound in this mode. No scan
# chain crosses between the clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# asynchronous resets
# Each reset enters a two-flop synchronizer of its own domain and is bounded to
# one period of that domain.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# load port and gradient output
set core_inputs [get_ports {load_valid load_data[*] grad_ready}]
set core_outputs [get_ports {load_ready grad_valid grad_data[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# configuration ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, chain 2 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
# The enable is left free, so its tree to every scan flop, clock gate, macro
# enable and partition is timed against the shift clock with the shift budget.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# The enable reaches the ring domain's scan flops within one shift period. The
# 1.25 ns bound between the clocks would leave it no room after its 4 ns delay.
# The hold false path between the clocks covers the enable's core-clock delay,
# so a minimum delay against ring_clk gives the ring domain's scan flops and the
# ring_out_valid mask their hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[2]}]
