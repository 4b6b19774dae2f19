# Clock trunk route, first part: a via stack from each trunk pin to a pin box on
# the lowest clock layer (flow/scripts/trunk_ahead.tcl).
source flow/part/settings.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/trunk_ahead.tcl
# pin boxes keep this far from each other along and across the lowest clock layer, um
set trunk_box_clearances {0.6 0.1}
trunk_route_stacks $build_dir/5_1_global_route.odb $build_dir/5_2_trunk_stacks.odb \
  $build_dir/5_2_trunk_boxes.txt $build_dir/reports/5_2_trunk_stacks_drc.rpt clk \
  [lindex $signal_layers 0] $clock_layers $trunk_box_clearances
