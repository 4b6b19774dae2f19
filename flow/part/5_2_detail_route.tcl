source flow/part/settings.tcl
read_kit_libs $macros
source flow/scripts/clock_trunk.tcl
source flow/scripts/trunk_route.tcl

# The trunk is routed first, alone, on the clock layers, with windows of 0.36 um round
# its pins below them (flow/scripts/trunk_route.tcl); then the other nets route with
# the trunk held.
detailed_route_level $build_dir {clk} $signal_layers $clock_layers 0.36

if {[check_antennas -report_file $build_dir/reports/5_2_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt
  check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
}

global_connect
write_db $build_dir/5_2_detail_route.odb
