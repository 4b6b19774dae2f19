source [file join [file dirname [info script]] common.tcl]

set top [expr {[info exists ::env(PIN_TOP)] ? $::env(PIN_TOP) : ""}]
set mode [expr {[info exists ::env(PIN_SDC)] ? [lindex [split [file tail $::env(PIN_SDC)] .] end-1] : ""}]
set check [concat pin_uncertainty $top $mode]

run_check $check {
  if {$top eq ""} { verdict $check 0 "PIN_TOP is not set" }
  set netlist [input_file $check PIN_NETLIST]
  set sdc [input_file $check PIN_SDC]
  set clock_name [expr {[info exists ::env(PIN_CLOCK)] ? $::env(PIN_CLOCK) : "clk"}]

  # typical libraries, cells first for ps
  set kit_dir [kit_dir $check]
  foreach vt {LVT RVT SLVT} {
    foreach path [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*]] {
      read_liberty $path
    }
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(PIN_LIBS)]} {
    foreach path $::env(PIN_LIBS) {
      if {![file readable $path]} { verdict $check 0 "PIN_LIBS names $path, which cannot be read" }
      read_liberty $path
    }
  }
  read_verilog $netlist
  link_design $top
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # pins with an uncertainty of their own, as the SDC is written back
  set channel [file tempfile written]
  close $channel
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  file delete $written
  set pins {}
  foreach {-> kind value names} [regexp -all -inline -line \
    {^set_clock_uncertainty -(setup|hold) (\S+) \[get_pins \{([^\}]*)\}\]} $text] {
    foreach name $names {
      dict lappend pins $name $kind
    }
  }
  if {![dict size $pins]} { verdict $check 0 "$sdc sets no uncertainty on a pin" }

  # Each such pin must carry both checks and see the named clock alone, because
  # a pin's uncertainty holds for every clock that reaches it.
  set faults {}
  dict for {name kinds} $pins {
    if {[lsort -unique $kinds] ne {hold setup}} {
      lappend faults "$name has -[join $kinds { -}] alone"
    }
    set clocks [lsort [lmap clock [get_property [get_pins $name] clocks] { get_name $clock }]]
    if {$clocks ne [list $clock_name]} {
      lappend faults "$name is reached by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}]"
    }
  }
  foreach fault $faults { puts "fault: $fault" }
  if {[llength $faults]} {
    verdict $check 0 "[llength $faults] faults, first: [lindex $faults 0]"
  }
  verdict $check 1 "[dict size $pins] pins carry a setup and a hold uncertainty of their own, each reached by $clock_name alone"
}
