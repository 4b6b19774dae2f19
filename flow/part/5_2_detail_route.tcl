source flow/part/settings.tcl
read_kit_libs $macros
source flow/scripts/clock_trunk.tcl
source flow/scripts/trunk_ahead.tcl
# With TRUNK_AHEAD=1 the clock trunk, routed by the stages 5_2_trunk_stacks and
# 5_2_trunk_upper, stays as it is through the signal route.
set trunk_ahead [expr {[info exists ::env(TRUNK_AHEAD)] && $::env(TRUNK_AHEAD) eq "1"}]
read_db $build_dir/[expr {$trunk_ahead ? "5_2_trunk_upper.odb" : "5_1_global_route.odb"}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$trunk_ahead} {
  set trunk_nets [trunk_route_nets [ord::get_db_block] clk]
  trunk_fix $trunk_nets
  set trunk_before [trunk_snapshot $trunk_nets]
}

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -output_maze $build_dir/5_2_maze.log -drc_report_iter_step 5 \
  -verbose 1

if {[check_antennas -report_file $build_dir/reports/5_2_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt
  check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
}

if {$trunk_ahead} {
  trunk_changed [ord::get_db_block] $trunk_before
  trunk_unfix $trunk_nets
}
global_connect
write_db $build_dir/5_2_detail_route.odb
