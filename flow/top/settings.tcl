set design wga_top
set macros {fakeram_256x64}
# A trial build may run in a folder of its own, on views of its own.
set build_dir [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/$design"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/wga_part/views"}]
set_thread_count 8

source flow/scripts/kit.tcl
source build/grade/grade.tcl

# floorplan
set column_channel 10.0
set spine_band 7.0
set bank_pair_channel 10.0
set bank_centre_gap 20.0
set bank_halo 1.08

# pins
# Side pins stay on M4, because the M6 straps of the grid run out to the die
# edge and shorted every pin that landed on one of them.
set pin_layers_horizontal {M4}
set pin_layer_vertical M5

# modeled bumps
# A checkerboard of VDD and VSS bumps, 16 um pads at 43.2 um, centred on the die.
set bump_pitch 43.2
set bump_pad 16.0
proc bump_origin {length} {
  return [expr {($length - (floor($length / $::bump_pitch) - 1) * $::bump_pitch) / 2}]
}

# placement
set placement_density 0.60
set scan_master SDFHx1_ASAP7_75t_R
set core_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set ring_chains {{scan_in[2] scan_out[2]}}

# routing
set signal_layers {M2 M7}
set clock_layers $::grade(clock_layers,$design)

# The platform gives M8 and M9 no resistance, which stops the power grid analysis
# (PSM-0021). They take the values of the extraction rules.
proc set_top_rc {} {
  set_kit_rc $::clock_layers
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Liberty of the named corners, each in a scene of its own, with the partition view
# of that corner. The banks have only a typical view, which every corner reads.
proc read_top_corners {corners} {
  define_corners {*}$corners
  source $::kit_dir/liberty_suppressions.tcl
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    # The FF folder also holds a later SIMPLE library of a few cells, which the
    # platform does not read. The dated names keep it out.
    foreach vt {LVT RVT SLVT} {
      foreach library {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz
        OA_VT_CORNER_nldm_211120.lib.gz SIMPLE_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib} {
        read_liberty -corner $corner $::kit_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $tag] $library]
      }
    }
    foreach macro $::macros {
      read_liberty -corner $corner $::kit_dir/lib/NLDM/$macro.lib
    }
    read_liberty -corner $corner $::views_dir/wga_part_$corner.lib
  }
}

# Late latency from the partition clock pin to its registers, as the view of the
# corner states it (max_clock_tree_path of the rising edge).
proc partition_clock_latency {corner} {
  set channel [open $::views_dir/wga_part_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> latency]} {
    error "no max_clock_tree_path on clk in wga_part_$corner.lib"
  }
  return $latency
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# clock pins of the top's own registers, partitions and banks left out
proc top_clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Late arrivals at the slow corner: partition and bank clock pins, the partition
# registers behind their pins, and the spread of the top's own registers.
proc report_clock_arrivals {path} {
  set partition_pins [get_pins u_part*/clk]
  set bank_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macros} {
      lappend bank_pins [get_pins [$inst getName]/clk]
    }
  }
  set top_sinks [top_clock_sinks]
  set top_arrivals [lmap pin $top_sinks { get_property $pin arrival_max_rise }]
  set earliest [tcl::mathfunc::min {*}$top_arrivals]
  set latest [tcl::mathfunc::max {*}$top_arrivals]
  set channel [open $path a]
  puts $channel ""
  puts $channel [format "%-48s %10s" "clock pin (SS, late)" "arrival ps"]
  foreach pin [concat $partition_pins $bank_pins] {
    puts $channel [format "%-48s %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  puts $channel [format "%-48s %10.1f" "partition registers, mean" \
    [expr {[mean_arrival $partition_pins] + [partition_clock_latency slow]}]]
  puts $channel [format "%-48s %10.1f" "top registers, mean" [mean_arrival $top_sinks]]
  puts $channel [format "%-48s %10.1f" "top registers, earliest" $earliest]
  puts $channel [format "%-48s %10.1f" "top registers, latest" $latest]
  puts $channel [format "%-48s %10.1f" "top registers, spread" [expr {$latest - $earliest}]]
  close $channel
}


# hold repair of the scan enable
# Sign-off counts the enable's input delay from the register nearest the mean clock
# arrival of the corner it times, which need not be the one that the flow picks
# with both corners loaded, and the routed tree moves both. In the second clean
# build sign-off missed 22 enable endpoints beside the port by up to 23.5 ps at FF,
# from a reference register clocked 51.7 ps before the late load registers (run
# wga_top-signoff-13), and the flow's hold repair had left them (RSZ-0064) while
# every enable path missed setup under the functional budget; the functional SDC
# now gives the enable the shift period's budget. The enable's minimum input delay
# also counts 50 ps before the reference in both hold repairs, after the tree and
# at global route, for the spread between the reference and the latest registers,
# against the core clock and against ring_clk for the ring domain's scan flops.
set scan_en_hold_margin 50
proc free_scan_en_for_hold {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min -$::scan_en_hold_margin -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min -$::scan_en_hold_margin -add_delay [get_ports scan_en]
}
proc hold_scan_en_again {} {
  set_case_analysis 0 [get_ports scan_en]
}
