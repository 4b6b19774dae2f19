# Clock trunk route, second part: each trunk net over its pin boxes on the clock
# layers (flow/scripts/trunk_ahead.tcl).
source flow/part/settings.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/trunk_ahead.tcl
trunk_route_upper $build_dir/5_2_trunk_stacks.odb $build_dir/5_2_trunk_upper.odb \
  $build_dir/5_2_trunk_boxes.txt $build_dir/reports/5_2_trunk_upper_drc.rpt clk $clock_layers
