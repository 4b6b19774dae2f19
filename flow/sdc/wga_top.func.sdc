# core clock
create_clock -name clk -period 1250 [get_ports clk]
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

# functional operation
# The scan enable is low through functional operation. Its own paths are timed in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

# grade: derates, transition limits
source build/grade/grade.sdc

# ring and core crossings
# Configuration data is held stable through the four-phase handshake and is only
# read after its request has passed a two-flop synchronizer, so every crossing is
# bounded to one core period and has no hold check.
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
# Each reset enters a two-flop synchronizer of its own domain, so it has no
# capturing edge of its own. Its wire is bounded to one period of that domain.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# load port
set_input_delay {*}$core_outside -max 680 [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core_outside -max 680 [get_ports load_ready]
set_output_delay {*}$core_outside -min 0 [get_ports load_ready]

# gradient output
set_input_delay {*}$core_outside -max 500 [get_ports grad_ready]
set_input_delay {*}$core_outside -min 0 [get_ports grad_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {grad_valid grad_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {grad_valid grad_data[*]}]

# configuration ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan
# The chains only shift in the shift mode, where their ports get 40% of the 10 ns
# period. Here the scan enable is held low, and the ports keep a core port's budget
# so that no multicycle is needed on them.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 750 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 750 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
# The flow frees the enable for hold repair, and then times it with the shift
# mode's hold budget, so that its tree gets hold buffers where it is short.
# Capture comes at least one shift period after the enable falls (specification,
# section Scan), so its maximum delay is the shift mode's: 4 ns into a 10 ns
# period, which is -4.75 ns against the 1.25 ns of this mode's clock and of the
# crossing bound. With the functional 0.75 ns, the enable's buffer tree (2.2 ns
# to the far partition) missed setup on every endpoint, and the hold repair,
# which does not worsen a setup miss, left the enable's hold misses beside its
# port in place (run wga_top-signoff-13). Sign-off holds the enable at 0 in this
# mode, so these lines time it in the flow only.
set_input_delay {*}$core_outside -max -4750 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max -4750 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[2]}]
