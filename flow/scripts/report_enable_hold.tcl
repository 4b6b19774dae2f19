# usage: REPORT_DIR=build/signoff/wga_top REPORT_CORNER=FF|SS [REPORT_SDC=file] \
#   openroad -exit -no_init flow/scripts/report_enable_hold.tcl
# hold of scan_en into the ring domain in the shift mode, on the sign-off layout,
# parasitics and libraries of one corner
set out $::env(REPORT_DIR)
set corner $::env(REPORT_CORNER)
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "flow/sdc/wga_top.shift.sdc"}]

# libraries as the sign-off run read them
set channel [open $out/timing/shift/$corner/sta.tcl]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs]} {
  error "no library list in $out/timing/shift/$corner/sta.tcl"
}
foreach lib $libs { read_liberty $lib }
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc

set ring_pins [get_pins -of_objects [all_registers -clock ring_clk] -filter "direction==input"]
puts "enable hold: [llength $ring_pins] data pins of ring_clk registers"
report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks ring_clk] -digits 1
report_checks -path_delay min -from [get_ports scan_en] -to [get_ports ring_out_valid] -digits 1
set ends [find_timing_paths -path_delay min -from [get_ports scan_en] -to [get_clocks ring_clk] \
  -group_path_count 1000 -endpoint_path_count 1]
set worst ""
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
set open_ends [find_timing_paths -unconstrained -path_delay min -from [get_ports scan_en] \
  -through $ring_pins -group_path_count 1000 -endpoint_path_count 1]
set unconstrained 0
foreach path_end $open_ends {
  if {[get_property $path_end slack] eq "INF" || [$path_end is_unconstrained]} { incr unconstrained }
}
if {$worst eq ""} {
  puts "enable hold: $corner: no constrained path from scan_en to a ring_clk register, $unconstrained unconstrained"
} else {
  puts [format "enable hold: %s: %d constrained endpoints on ring_clk, worst hold %.1f ps, %d unconstrained" \
    $corner [llength $ends] $worst $unconstrained]
}
