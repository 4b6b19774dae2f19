source flow/top/settings.tcl
source flow/scripts/report.tcl
read_kit_libs $macros
read_liberty $views_dir/wga_part_slow.lib
read_db $build_dir/3_2_scan_stitch.odb
read_sdc flow/sdc/wga_top.func.sdc
set_dont_use $kit_dont_use

set_top_rc
estimate_parasitics -placement

# The functional constraints hold the scan enable low, and neither the port
# buffers nor the design repair touch a constant net, which would leave one net
# driving every scan flop. The case analysis is lifted for this stage.
unset_case_analysis [get_ports scan_en]

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# A margin keeps the slews clear of the 150 ps limit once the wires are routed.
repair_design -slew_margin 10 -cap_margin 10

write_db $build_dir/3_3_repair_design.odb
report_stage $build_dir/reports/3_3_repair_design.rpt
