source flow/top/settings.tcl
source flow/scripts/report.tcl
read_top_corners {slow fast}
read_db $build_dir/4_1_cts.odb

# The port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read after it.
set ::clock_tree_built 1
read_sdc flow/sdc/wga_top.func.sdc
set_dont_use $kit_dont_use

set_top_rc

# The flat analysis clocks the partitions' first scan flops up to 66 ps ahead of
# the mean arrival that the port budgets count from, which the partition views
# do not show. A core scan input met by 26.8 ps at the top alone missed by 0.5 ps
# flat (run wga_top-signoff-3), so the flow times those inputs 30 ps tighter.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}[at_mean_arrival clk] -max 780 $core_scan_in
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1

# setup at SS, hold at SS and FF
repair_timing -setup -setup_margin 10 -repair_tns 100

# The scan enable is freed for hold repair, so that the shift paths into the SI
# pins are repaired too.
free_scan_en_for_hold
repair_timing -hold -hold_margin 15
hold_scan_en_again

detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
write_db $build_dir/4_2_repair.odb

set report $build_dir/reports/4_2_repair.rpt
report_stage $report
foreach corner {slow fast} {
  tee -append -file $report "report_checks -path_delay min_max -scenes $corner -format slack_only"
}
tee -append -file $report {report_clock_skew -setup -digits 1}
