source flow/top/settings.tcl
source flow/scripts/report.tcl
read_top_corners {slow fast}
read_db $build_dir/4_2_repair.odb
set ::clock_tree_built 1
read_sdc flow/sdc/wga_top.func.sdc
set_dont_use $kit_dont_use

# layers
# The clock range set here is not applied by this router, so the trunk nets get
# a pass of their own at the end of the stage.
set_top_rc

# A select net of the unload path, a BUFx10 in SLVT driving 61 gates, read up to
# 151.8 ps of slew at FF once extracted (run wga_top-signoff-4), so the repair
# below also splits every net of more than 24 loads.
set_max_fanout 24 [current_design]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}[at_mean_arrival clk] -max 780 $core_scan_in

# The spine is lightly used overall, but with adjustments of 0.45 on M2, 0.3 on
# M3 and 0.2 above, the router never cleared a local overflow. M6 and M7 get no
# adjustment at all, because the upper clock tree may use only those two layers
# and the M7 straps cover whole gcells. A derating of 0.1 there left an
# overflow of 128 on M7.
set_global_routing_layer_adjustment M2-M5 0.1
set_global_routing_layer_adjustment M6-M7 0.0

global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics
# Slews on the long spine nets read up to 18% higher once extracted (18 pins over
# the 150 ps limit at SS, up to 177.5 ps, in the first sign-off of the top's
# timing), so the design rules are repaired with a 20% margin.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
free_scan_en_for_hold
repair_timing -hold -hold_margin 15
hold_scan_en_again

# The timing repair left a slew of 294 ps at a partition scan input in the first
# routed run, so the design rules are repaired once more. A pin read 150.5 ps
# once extracted after a margin of 20% here (run wga_top-signoff-3).
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build_dir/reports/5_1_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
global_connect

set report $build_dir/reports/5_1_global_route.rpt
report_stage $report
foreach corner {slow fast} {
  tee -append -file $report "report_checks -path_delay min_max -scenes $corner -format slack_only"
}
tee -append -file $report {report_clock_latency -clocks clk -digits 1}
tee -append -file $report {report_clock_skew -setup -digits 1}

# clock trunk on the clock layers
# The router ignores the clock range of set_routing_layers: the upper register
# tree got guides on M4 and M5 only, and 1,304.86 um of trunk wire lay below M6
# (run wga_top-final-4). The nets above the leaf level, walked from the clock
# ports as the project's clock layer check walks them, are routed again alone
# with the clock layers as the signal range, which replaces only their guides.
# The pass drops the router's routes of all other nets from memory, so it comes
# after the last parasitics estimate and the reports.
source flow/scripts/clock_trunk.tcl
set trunk_nets [clock_trunk_nets [ord::get_db_block] {clk ring_clk}]
puts "global route: [llength $trunk_nets] clock trunk nets routed again on [join $clock_layers -]"
set_routing_layers -signal [join $clock_layers -]
foreach net $trunk_nets {
  grt::add_net_to_route $net
}
# The trunk alone left an overflow of 2 on M7 between the grid's straps, which
# the detailed router clears. The report file is named again here: without it
# the router wrote its report to a file named with stale memory in the folder
# it ran from.
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/5_1_congestion_trunk.rpt
write_db $build_dir/5_1_global_route.odb
