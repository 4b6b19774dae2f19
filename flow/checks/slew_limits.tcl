source [file join [file dirname [info script]] common.tcl]

set top [expr {[info exists ::env(SLEW_TOP)] ? $::env(SLEW_TOP) : ""}]
set mode [expr {[info exists ::env(SLEW_SDC)] ? [lindex [split [file tail $::env(SLEW_SDC)] .] end-1] : ""}]
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : ""}]
set check [concat slew_limits $top $mode $corner]

run_check $check {
  if {$top eq ""} { verdict $check 0 "SLEW_TOP is not set" }
  if {$corner ni {SS TT FF}} { verdict $check 0 "SLEW_CORNER is '$corner', not SS, TT or FF" }
  set netlist [input_file $check SLEW_NETLIST]
  set spef [input_file $check SLEW_SPEF]
  set sdc [input_file $check SLEW_SDC]

  # libraries, cells first for ps
  set kit_dir [kit_dir $check]
  foreach vt {LVT RVT SLVT} {
    foreach path [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*]] {
      read_liberty $path
    }
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(SLEW_LIBS)]} {
    foreach path $::env(SLEW_LIBS) {
      if {![file readable $path]} { verdict $check 0 "SLEW_LIBS names $path, which cannot be read" }
      read_liberty $path
    }
  }

  read_verilog $netlist
  link_design $top
  read_spef $spef

  set ::clock_tree_built 1
  read_sdc $sdc
  if {![llength [all_clocks]]} { verdict $check 0 "$sdc defines no clock" }
  set_propagated_clock [all_clocks]

  # unannotated drivers
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    verdict $check 0 "parasitic annotation report not understood"
  }
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      # An open output has no net, and OpenSTA names it NULL.
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    }
    incr unannotated
    if {$unannotated <= 10} { puts "no parasitics: $name" }
  }

  # OpenSTA holds only ideal clocks to the SDC's -clock_path limit, and a propagated
  # tree to the data limit. The clock limit is read back from the SDC as written and
  # applied here to every pin of the clock network.
  set channel [file tempfile written]
  close $channel
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written
  set clock_limits {}
  foreach {-> value} [regexp -all -inline -line {^set_max_transition -clock_path (\S+)} $text] {
    lappend clock_limits $value
  }
  if {![llength $clock_limits]} { verdict $check 0 "$sdc sets no clock-path transition limit" }
  if {![regexp -line {^set_max_transition -data_path } $text]} {
    verdict $check 0 "$sdc sets no data-path transition limit"
  }
  set clock_limit [tcl::mathfunc::min {*}$clock_limits]

  # every pin against the timer's own limit
  with_output_to_variable listing {
    report_check_types -max_slew -max_count 100000000 -digits 2 -no_line_splits
  }
  set rows 0
  foreach line [lrange [split $listing \n] [lsearch -regexp [split $listing \n] {^-+$}]+1 end] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((?:MET|VIOLATED)\)$} $line -> name limit slew]
        || ![string is double -strict $limit] || ![string is double -strict $slew]} {
      verdict $check 0 "slew report line not understood: $line"
    }
    set limit_of($name) $limit
    set slew_of($name) $slew
    incr rows
  }
  if {!$rows} { verdict $check 0 "no pin has a slew limit" }

  # clock network
  set clock_names {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { lappend clock_names [get_full_name $pin] }
  }
  foreach port [get_ports *] {
    if {[sta::is_clock [sta::get_port_pin $port]]} { lappend clock_names [get_full_name $port] }
  }
  if {![llength $clock_names]} { verdict $check 0 "no pin of a clock network found" }
  set unread 0
  foreach name $clock_names {
    if {![info exists slew_of($name)]} {
      incr unread
      if {$unread <= 10} { puts "no slew: $name" }
      continue
    }
    set on_clock($name) 1
    set limit_of($name) [expr {min($limit_of($name), $clock_limit)}]
  }

  # judge
  set over {}
  set worst(clock) {0 none 0}
  set worst(data) {0 none 0}
  foreach name [array names slew_of] {
    set path [expr {[info exists on_clock($name)] ? "clock" : "data"}]
    set slew $slew_of($name)
    set limit $limit_of($name)
    if {$slew > [lindex $worst($path) 0]} { set worst($path) [list $slew $name $limit] }
    if {$slew > $limit} { lappend over [list [expr {$slew - $limit}] $name $slew $limit $path] }
  }
  set over [lsort -real -decreasing -index 0 $over]
  set clock_over 0
  foreach item $over {
    lassign $item excess name slew limit path
    if {$path eq "clock"} { incr clock_over }
    puts [format "over: %s %.1f ps (limit %.0f, %s path)" $name $slew $limit $path]
  }
  foreach path {clock data} {
    puts [format "worst %s slew %.1f ps at %s (limit %.0f)" $path {*}$worst($path)]
  }

  set message [format "%d clock network pins (limit %.0f ps), %d pins in all, %d drivers without parasitics, %d clock pins without a slew" \
    [array size on_clock] $clock_limit $rows $unannotated $unread]
  if {[llength $over]} {
    lassign [lindex $over 0] excess name slew limit path
    verdict $check 0 [format "%d pins over, %d on clock paths, worst %s %.1f ps (limit %.0f, %s path), %s" \
      [llength $over] $clock_over $name $slew $limit $path $message]
  }
  verdict $check [expr {$unannotated == 0 && $unread == 0}] [format \
    "worst clock-path slew %.1f ps at %s (limit %.0f), worst data slew %.1f ps at %s (limit %.0f), %s" \
    {*}$worst(clock) {*}$worst(data) $message]
}
