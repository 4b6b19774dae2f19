source flow/part/settings.tcl
read_kit_libs $macros
read_db $build_dir/5_1_global_route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -output_maze $build_dir/5_2_maze.log -drc_report_iter_step 5 \
  -verbose 1

if {[check_antennas -report_file $build_dir/reports/5_2_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt
  check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
}

global_connect
write_db $build_dir/5_2_detail_route.odb
