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

# partition inputs
# The partition's views are written with an ideal transition at every input, so
# their arcs count none of the slew that the top brings to the pin. Flat timing
# read the first buffer behind u_part1/scan_in[1], which the top fed with 108 ps
# of slew at SS, 37 ps slower than the view counts, and missed setup by 29.9 ps
# on that path (sixth build, runs wga_top-signoff-22 and wga_part-signoff-17).
# Every partition input with less than 150 ps of setup at SS and more than 40 ps
# of slew on placed wires gets a buffer of its own beside the pin, which the flow
# times in full.
set pin_slack_limit 150.0
set pin_slew_limit 40.0
set pin_buffers 0
estimate_parasitics -placement
foreach pin [get_pins u_part*/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slack [get_property $pin slack_max]
  set slew [get_property $pin slew_max]
  if {$slack eq "" || $slew eq "" || $slack >= $pin_slack_limit || $slew <= $pin_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # outside the partition, 2 um past the edge that the pin lies on: placed on the
  # pin, legalization took one such buffer far from it (trial on the sixth
  # build's placement, 460 ps of slew at u_part3/scan_in[1])
  set outline [[$iterm getInst] getBBox]
  set edges [list [list [expr {$x - [$outline xMin] / $dbu}] -1 0] [list [expr {[$outline xMax] / $dbu - $x}] 1 0] \
    [list [expr {$y - [$outline yMin] / $dbu}] 0 -1] [list [expr {[$outline yMax] / $dbu - $y}] 0 1]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
  set x [expr {$x + $dx * ($distance + 2.0)}]
  set y [expr {$y + $dy * ($distance + 2.0)}]
  set name pin_buffer_$pin_buffers
  incr pin_buffers
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [[$iterm getNet] getName] \
    -load_pins [list [get_full_name $pin]] -location [list $x $y] -buffer_name $name -net_name ${name}_y]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_y
  # Timing repair took such buffers out again, so their output nets are kept
  # from it; the buffers themselves may still be sized, and their inputs
  # buffered (with the cell kept as well, global-route repair stopped on
  # RSZ-3006).
  set_dont_touch [get_nets ${name}_y]
  puts [format "pin buffer: %s, %.1f ps of slew, %.1f ps of setup" [get_full_name $pin] $slew $slack]
}
estimate_parasitics -placement
foreach pin [get_pins u_part*/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slack [get_property $pin slack_max]
  set slew [get_property $pin slew_max]
  if {$slack ne "" && $slack < $pin_slack_limit} {
    puts [format "pin buffer: %s now %.1f ps of slew, %.1f ps of setup" [get_full_name $pin] $slew $slack]
  }
}
puts "pin buffer: $pin_buffers partition inputs buffered"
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
