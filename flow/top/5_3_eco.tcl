source flow/top/settings.tcl
source flow/scripts/report.tcl
read_top_corners {slow fast}
read_db $build_dir/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc flow/sdc/wga_top.func.sdc
set_top_rc

# Slew repair on the routed wires, without new routing
# The repair at global route keeps a 20% margin on estimated wires, and still 11
# pins of the spine came out over the 150 ps limit at SS once extracted, up to
# 164.4 ps (run wga_top-signoff-2). As in the partition (flow/part/5_3_eco.tcl), the
# routed database is extracted, and the driver of every pin over 90% of the limit
# at SS takes the SLVT flavour of its cell, which has the same footprint and pins,
# so no wire changes. Flops keep their flavour, for hold. The swaps are made on a
# fresh copy of the routed database, because extraction reorders the wires of the
# database that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_input.spef
}

set threshold_ps [expr {0.9 * $::grade(max_transition_data_ps)}]
set db [ord::get_db]
set swapped 0
set swaps {}
set kept {}
foreach round {1 2 3} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $threshold_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
  }
  if {![llength $drivers]} break
  set changed 0
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      if {[lsearch -exact $kept "[$inst getName] ($master)"] < 0} { lappend kept "[$inst getName] ($master)" }
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      if {[lsearch -exact $kept "[$inst getName] ($master)"] < 0} { lappend kept "[$inst getName] ($master)" }
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    puts "eco: [$inst getName] $master -> [$faster getName]"
    $inst swapMaster $faster
    lappend swaps [$inst getName] [$faster getName]
    incr swapped
    incr changed
  }
  if {!$changed} break
}
puts "eco: $swapped drivers swapped to SLVT"
if {[llength $kept]} { puts "eco: drivers kept (flops, SLVT already or no SLVT twin): [join $kept {, }]" }

# A pin still over the limit behind a driver that is SLVT already takes the RVT
# flavour of its own cell, whose input is the lightest. On the sixth build's top,
# an SLVT BUFx2 drove 84 um to one load at 150.02 ps (run wga_top-signoff-21).
# The setup step below leaves these cells alone.
set light_loads {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::grade(max_transition_data_ps) || [get_property $pin direction] ne "input"} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base flavour]} continue
  set lighter [$db findMaster ${base}_ASAP7_75t_R]
  if {$lighter eq "NULL"} continue
  puts [format "eco: %s %s -> %s, input slew %.2f ps" [$inst getName] [[$inst getMaster] getName] [$lighter getName] $slew]
  $inst swapMaster $lighter
  lappend swaps [$inst getName] [$lighter getName]
  lappend light_loads [$inst getName]
}
report_check_types -max_slew -violators

# The top's own clock pins: early gates slowed, without new routing
# Flat timing allows the top's own clock pins, registers and banks, 40 ps of
# spread at SS. The tree builder balances each gate's subtree only roughly: on the
# second clean build's top every gate came early, the load data gate earliest, at
# 340.4 ps against 382 ps for the latest ungated registers and up to 386 ps for
# the banks (runs wga_top-route-13 and wga_top-route-17). A gate whose earliest
# register comes more than 36 ps before the latest of the top's own clock pins
# (4 ps of the 40 left for the difference to sign-off's extraction) has the
# buffers of its subtree taken one flavour slower (SLVT to LVT to RVT), same
# footprint and pins, one level at a time from the gate, one step a round; a step
# of the gate's root buffer adds 7 to 14 ps at SS (trial on the routed top of run
# wga_top-route-17). A step stands only while the gate's latest register
# stays 1 ps before that latest pin, its registers' inputs keep 5 ps of hold at
# FF, no clock pin of the subtree passes 90% of the grade's clock transition
# limit, and the worst setup slack stays above the lower of 5 ps and what it was.
# The latest pin counts only up to half the window after the partitions'
# registers' mean (their pins' mean arrival and the view's latency): on the sixth
# build the banks came 36 ps after that mean, the trim moved the gates up towards
# them, and the top's own mean ended 15.7 ps after the partitions' registers
# (run wga_top-route-26), which flat timing missed on the inputs into the
# partitions.
set trim_window_ps 36.0
set trim_slew_ps [expr {0.9 * $::grade(max_transition_clock_ps)}]
set trim_hold_floor_ps 5.0
set trim_setup_floor_ps 5.0
set trim_slower {SL L L R}
proc own_clock_pins {} {
  set pins [top_clock_sinks]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macros} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}
# buffers under a gate, level by level from the gate, and its registers' clock
# pins, found through buffers
proc gate_subtree {gate} {
  set levels {}
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set level {}
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend level $inst
          set driven [[$inst findITerm Y] getNet]
          if {$driven ne "NULL"} { lappend next $driven }
        } elseif {[$iterm isClocked]} {
          lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {[llength $level]} { lappend levels $level }
    set pending $next
  }
  return [list $levels $registers]
}
# worst slack of any group, from the paths themselves: after flavour swaps here,
# worst_slack and report_worst_slack read -1046.7 and -1015.6 ps where every path
# group's worst path read +28.1 and +24.2 ps
proc setup_slack {} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
proc hold_slack {} {
  set worst inf
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
proc arrival_range {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc register_input_hold {registers} {
  set worst inf
  foreach clock_pin $registers {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
proc subtree_slew {buffers registers} {
  set worst 0.0
  foreach pin [concat $registers [lmap inst $buffers { get_pins [$inst getName]/A }]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
set own_pins [own_clock_pins]
lassign [arrival_range $own_pins] earliest latest
set partition_mean [expr {[mean_arrival [get_pins u_part*/clk]] + [partition_clock_latency slow]}]
set trim_ceiling [expr {$partition_mean + $trim_window_ps / 2}]
puts [format "trim: top's own clock pins %.1f to %.1f ps at SS, spread %.1f ps, mean %.1f ps; partitions' registers %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}] [mean_arrival $own_pins] $partition_mean]
puts [format "trim: clock pin slew guard %.1f ps" $trim_slew_ps]
set trimmed 0
set settled {}
set slew_swaps $swaps
foreach round {1 2 3 4 5 6 7 8} {
  set changed 0
  lassign [arrival_range $own_pins] earliest latest
  set latest [expr {min($latest, $trim_ceiling)}]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $settled} continue
    lassign [gate_subtree $gate] levels registers
    if {![llength $registers]} continue
    lassign [arrival_range $registers] group_early group_late
    if {$group_early >= $latest - $trim_window_ps} continue
    # the first level from the gate with a buffer left to slow, one flavour
    set step {}
    foreach level $levels {
      foreach inst $level {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $slew_swaps [$inst getName]] >= 0} continue
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
        set slower [$db findMaster ${base}_ASAP7_75t_[dict get $trim_slower $flavour]]
        if {$slower eq "NULL"} continue
        lappend step $inst $master $slower
      }
      if {[llength $step]} break
    }
    if {![llength $step]} {
      puts [format "trim: %s early (%.1f ps) with no buffer left to slow" [$gate getName] $group_early]
      lappend settled [$gate getName]
      continue
    }
    set setup_before [setup_slack]
    foreach {inst master slower} $step { $inst swapMaster $slower }
    lassign [arrival_range $registers] new_early new_late
    set hold [register_input_hold $registers]
    set slew [subtree_slew [concat {*}$levels] $registers]
    set setup [setup_slack]
    set fine [expr {$new_late <= $latest - 1.0 && $hold >= $trim_hold_floor_ps && $slew <= $trim_slew_ps
      && $setup >= min($setup_before, $trim_setup_floor_ps)}]
    puts [format "trim: %s %d buffers to %s: registers %.1f-%.1f ps to %.1f-%.1f ps, hold %.1f ps, slew %.1f ps, setup %.1f ps: %s" \
      [$gate getName] [expr {[llength $step] / 3}] [[lindex $step 2] getName] $group_early $group_late $new_early $new_late \
      $hold $slew $setup [expr {$fine ? "kept" : "undone"}]]
    if {$fine} {
      foreach {inst master slower} $step { lappend swaps [$inst getName] [$slower getName] }
      incr trimmed [expr {[llength $step] / 3}]
      incr changed
    } else {
      foreach {inst master slower} $step { $inst swapMaster [$db findMaster $master] }
      lappend settled [$gate getName]
    }
  }
  if {!$changed} break
}
lassign [arrival_range $own_pins] earliest latest
puts [format "trim: %d buffer swaps; top's own clock pins %.1f to %.1f ps at SS, spread %.1f ps, mean %.1f ps" \
  $trimmed $earliest $latest [expr {$latest - $earliest}] [mean_arrival $own_pins]]

# Late gates quickened, without new routing
# The trim slows early gates only. On the seventh build's placement the tree
# left one scale line's gate 15 ps after the top's own mean, with the latest
# registers of the top (408 to 423 ps against a mean of 400 ps), and its buffers
# are of SLVT already. A gate whose latest register comes more than the trim
# window after the earliest of the top's own clock pins takes the next faster
# flavour of its own cell (RVT to LVT to SLVT), same footprint and pins, one step
# a round. A step stands only while the gate's earliest register stays 1 ps
# after that earliest pin, its registers' inputs keep the trim's hold floor at
# FF, no clock pin of its subtree passes the trim's slew guard, and the worst
# setup slack stays above the lower of the trim's setup floor and what it was.
set trim_faster {R L L SL}
set quickened_gates 0
foreach round {1 2} {
  set changed 0
  lassign [arrival_range $own_pins] earliest latest
  foreach gate [[ord::get_db_block] getInsts] {
    set master [[$gate getMaster] getName]
    if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
    lassign [gate_subtree $gate] levels registers
    if {![llength $registers]} continue
    lassign [arrival_range $registers] group_early group_late
    if {$group_late <= $earliest + $trim_window_ps} continue
    set faster [$db findMaster ${base}_ASAP7_75t_[dict get $trim_faster $flavour]]
    if {$faster eq "NULL"} continue
    set setup_before [setup_slack]
    $gate swapMaster $faster
    lassign [arrival_range $registers] new_early new_late
    set hold [register_input_hold $registers]
    set slew [subtree_slew [concat {*}$levels] $registers]
    set setup [setup_slack]
    set fine [expr {$new_early >= $earliest + 1.0 && $hold >= $trim_hold_floor_ps && $slew <= $trim_slew_ps
      && $setup >= min($setup_before, $trim_setup_floor_ps)}]
    puts [format "quicken: %s to %s: registers %.1f-%.1f ps to %.1f-%.1f ps, hold %.1f ps, slew %.1f ps, setup %.1f ps: %s" \
      [$gate getName] [$faster getName] $group_early $group_late $new_early $new_late $hold $slew $setup \
      [expr {$fine ? "kept" : "undone"}]]
    if {$fine} {
      lappend swaps [$gate getName] [$faster getName]
      incr quickened_gates
      incr changed
    } else {
      $gate swapMaster [$db findMaster $master]
    }
  }
  if {!$changed} break
}
lassign [arrival_range $own_pins] earliest latest
puts [format "quicken: %d gates; top's own clock pins %.1f to %.1f ps at SS, spread %.1f ps, mean %.1f ps" \
  $quickened_gates $earliest $latest [expr {$latest - $earliest}] [mean_arrival $own_pins]]

# Leaves at either end, without new routing
# After the gates, the ends of the seventh build's spread were leaves of the
# register tree and a bank: leaves of SLVT at 388.3 ps, and at 422.7 ps a bank
# buffer that the tree stage had given the RVT flavour to slow it, and at
# 426.2 ps a leaf of two registers at the end of a long wire (routed database
# of run wga_top-route-27). A leaf buffer of the top's own clock pins whose pins
# come more than the trim window after the earliest of them takes the next faster
# flavour, and one whose pins come more than the window before the latest takes
# the next slower one. A step stands only while the leaf's pins stay 1 ps inside
# the other end, the mean of the top's own clock pins stays within 5 ps after the
# partitions' registers, and the trim's hold, slew and setup guards hold.
proc own_leaf_drivers {pins} {
  set leaves [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} { dict lappend leaves [$driver getName] $pin }
    }
  }
  return $leaves
}
set leaf_steps 0
foreach round {1 2 3} {
  set changed 0
  dict for {name sinks} [own_leaf_drivers $own_pins] {
    lassign [arrival_range $own_pins] earliest latest
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $slew_swaps $name] >= 0 || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} continue
    lassign [arrival_range $sinks] group_early group_late
    if {$group_late > $earliest + $trim_window_ps && $flavour ne "SL"} {
      set next [$db findMaster ${base}_ASAP7_75t_[dict get $trim_faster $flavour]]
      set late_end 1
    } elseif {$group_early < $latest - $trim_window_ps && $flavour ne "R"} {
      set next [$db findMaster ${base}_ASAP7_75t_[dict get $trim_slower $flavour]]
      set late_end 0
    } else {
      continue
    }
    if {$next eq "NULL"} continue
    set setup_before [setup_slack]
    $inst swapMaster $next
    lassign [arrival_range $sinks] new_early new_late
    set hold [register_input_hold $sinks]
    set slew [subtree_slew [list $inst] $sinks]
    set setup [setup_slack]
    set mean [mean_arrival $own_pins]
    set inside [expr {$late_end ? $new_early >= $earliest + 1.0 : $new_late <= $latest - 1.0}]
    set fine [expr {$inside && $mean <= $partition_mean + 5.0 && $hold >= $trim_hold_floor_ps
      && $slew <= $trim_slew_ps && $setup >= min($setup_before, $trim_setup_floor_ps)}]
    puts [format "leaf: %s %s to %s: pins %.1f-%.1f ps to %.1f-%.1f ps, mean %.1f ps, hold %.1f ps, slew %.1f ps, setup %.1f ps: %s" \
      $name $master [$next getName] $group_early $group_late $new_early $new_late $mean $hold $slew $setup \
      [expr {$fine ? "kept" : "undone"}]]
    if {$fine} {
      lappend swaps $name [$next getName]
      incr leaf_steps
      incr changed
    } else {
      $inst swapMaster [$db findMaster $master]
    }
  }
  if {!$changed} break
}
lassign [arrival_range $own_pins] earliest latest
puts [format "leaf: %d swaps; top's own clock pins %.1f to %.1f ps at SS, spread %.1f ps, mean %.1f ps" \
  $leaf_steps $earliest $latest [expr {$latest - $earliest}] [mean_arrival $own_pins]]

# Setup on the routed wires, without new routing
# In the clean build a partition scan input, fed from the west edge across the
# spine, missed setup at SS by 13 ps once routed (run wga_top-route-13). Every
# combinational cell on the worst path to an endpoint with less than 15 ps of
# setup takes the SLVT flavour of its cell, while its output keeps 20 ps of hold.
# Sign-off read an input path 6.4 ps worse than this stage's extraction did
# (-0.95 ps against +5.4 ps, run wga_top-signoff-17), so 5 ps was too little.
set setup_margin_ps 15.0
set hold_floor_ps 20.0
# The core scan inputs are timed 30 ps tighter here as after the tree and at
# global route (flow/top/4_2_repair.tcl), since flat timing reads their paths
# into the partitions later than the views do.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}[at_mean_arrival clk] -max 780 $core_scan_in
set quickened 0
# The paths are read into names before any other query, because a query that
# brings the timing up to date frees them.
foreach round {1 2 3} {
  puts [format "worst setup slack %.1f ps" [setup_slack]]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin_ps] {
    set names {}
    foreach pin [[$path_end path] pins] { lappend names [get_full_name $pin] }
    lappend paths [list [get_full_name [$path_end pin]] $names]
  }
  set chosen {}
  foreach entry $paths {
    lassign $entry endpoint names
    # an endpoint may be an output port (scan_out[5] in the seventh build)
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} { set object [get_ports -quiet $endpoint] }
    set slack [get_property $object slack_max]
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [$cell getName] in $light_loads} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} continue
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold < $hold_floor_ps || [dict exists $chosen [$cell getName]]} continue
      dict set chosen [$cell getName] [list $cell $base $slack $endpoint]
    }
  }
  if {![dict size $chosen]} break
  dict for {name entry} $chosen {
    lassign $entry cell base slack endpoint
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    puts [format "eco: %s %s -> %s for setup %.1f ps at %s" $name [[$cell getMaster] getName] \
      [$faster getName] $slack $endpoint]
    $cell swapMaster $faster
    lappend swaps $name [$faster getName]
    incr quickened
  }
}
puts "eco: $quickened cells swapped to SLVT for setup"
puts [format "worst setup slack %.1f ps" [setup_slack]]

# Hold at the banks, without new routing
# The banks have a typical view only, and sign-off times their pins with the
# macro derates of the grade. A write-data pin held by more than 9.5 ps here
# missed by 0.08 ps at FF at sign-off (run wga_top-signoff-6). The driver of every
# bank input held by less than 12 ps at FF takes the next slower flavour of its
# cell (SLVT to LVT, LVT to RVT), same footprint and pins, while the pin keeps
# 50 ps of setup. Drivers just made SLVT for slew are left alone.
set hold_margin_ps 12.0
set setup_floor_ps 50.0
set slower_flavour {SL L L R}
set slowed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "" || $setup eq "" || $hold >= $hold_margin_ps || $setup < $setup_floor_ps} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[lsearch -exact $swaps [$cell getName]] >= 0 || [[$cell getMaster] isSequential]} continue
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$cell getMaster] getName] -> base flavour]} continue
      set slower [$db findMaster ${base}_ASAP7_75t_[dict get $slower_flavour $flavour]]
      if {$slower eq "NULL"} continue
      puts [format "eco: %s %s -> %s, hold %.1f ps, setup %.1f ps at %s" [$cell getName] \
        [[$cell getMaster] getName] [$slower getName] $hold $setup [get_full_name $pin]]
      $cell swapMaster $slower
      lappend swaps [$cell getName] [$slower getName]
      incr slowed
    }
  }
}
puts "eco: $slowed drivers of bank inputs swapped to a slower flavour"
puts [format "worst hold slack %.1f ps" [hold_slack]]

set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build_dir/5_2_detail_route.odb
set fresh_block [[$fresh getChip] getBlock]
foreach {name master} $swaps {
  set inst [$fresh_block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the routed database" }
  $inst swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $build_dir/5_3_eco.odb
