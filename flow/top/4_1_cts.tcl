source flow/top/settings.tcl
source flow/scripts/report.tcl
read_kit_libs $macros
read_liberty $views_dir/wga_part_slow.lib
read_db $build_dir/3_4_detail_place.odb
read_sdc flow/sdc/wga_top.func.sdc
set_dont_use $kit_dont_use

set_top_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# macro clock pins
# The tree builder would put the banks and the partitions on a macro tree of their
# own. Both are taken off here: the partitions return on a branch of the trunk and
# the banks on the leaf level of the register tree.
set bank_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock pin on a net"
  }
  if {[$master getName] ne "wga_part"} {
    lappend bank_clock_pins $clock_pin
  }
  $clock_pin disconnect
}

# register tree
# SLVT buffers keep the tree shallow enough for the 250 ps to the partition pins.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_buffer BUFx12f_ASAP7_75t_SL
# A BUFx4 ahead of the register tree's roots added 88 ps and left the top 46 ps
# after the partitions; a BUFx12f adds about 47 ps, which the loop can place.
set delay_buffer BUFx12f_ASAP7_75t_R
repair_clock_inverters

# The double-spaced rule that the builder puts on root nets kept global routing
# in its overflow iterations for half an hour, so the tree is built without it.
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
read_sdc flow/sdc/wga_top.func.sdc
estimate_parasitics -placement

# The tree builder leaves the port net driving the roots of the register tree
# and of the clock gates, both near the centre of the spine.
set port_net [[$block findBTerm clk] getNet]
set root_pins {}
foreach iterm [$port_net getITerms] {
  lappend root_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# instances of the clocked cells under a net, found through buffers
proc clock_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set driven [[$inst findITerm Y] getNet]
        if {$driven ne "NULL"} { lappend pending $driven }
      } elseif {[$iterm isClocked]} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

# trunk through the south channel
set south_west [$block findInst u_part2]
set south_east [$block findInst u_part3]
set channel_x [microns [expr {([[$south_west getBBox] xMax] + [[$south_east getBBox] xMin]) / 2}]]
set spine_low [microns [[$south_west getBBox] yMax]]
set spine_high [microns [[[$block findInst u_part0] getBBox] yMin]]
set spine_centre [expr {($spine_low + $spine_high) / 2}]

# insert_buffer appends a number to the names that it is given, so the buffer
# and its output net are renamed after it. The net takes a suffix, because a
# netlist may not give a wire and a cell one name. Returns the net's name.
proc clock_buffer {master net load_pins location name} {
  set arguments [list -buffer_cell $master -net $net -location $location -buffer_name $name -net_name ${name}_y]
  if {[llength $load_pins]} {
    lappend arguments -load_pins $load_pins
  }
  set inst [sta::sta_to_db_inst [insert_buffer {*}$arguments]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_y
  return ${name}_y
}

# registers far from their leaf
# The builder's clusters keep a few registers far from the rest of their leaf. On
# the second clean build's top, u_unload/event_line[23] hung 60 um from the eight
# other registers of its leaf net: it was the top's latest clock pin, at 400.8 ps
# at SS against 382 ps for the rest of the register tree, and the long wire made
# the leaf's other pins 10 ps late (run wga_top-route-17). Leaves of the gated
# scale lines held registers 20 to 31 um from the rest. A register more than 15 um
# from the centre of the other registers of its leaf net moves to the leaf net of
# the same tree whose registers' centre is nearest, where that is closer by
# 5 um or more. The tree's leaf nets are those the builder names after its root.
set far_limit 15.0
proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isClocked]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match BUF* [$master getName]]} continue
    lappend registers $iterm
  }
  return $registers
}
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
set trees [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.+)$} [$net getName] -> root]} {
    dict lappend trees $root $net
  }
}
set rehung 0
dict for {root nets} $trees {
  if {[llength $nets] < 2} continue
  set centres [dict create]
  foreach net $nets {
    set registers [leaf_registers $net]
    if {[llength $registers]} { dict set centres $net [centre_of $registers] }
  }
  foreach net $nets {
    set registers [leaf_registers $net]
    if {[llength $registers] < 3} continue
    foreach iterm $registers {
      set others [lsearch -all -inline -not -exact $registers $iterm]
      if {![llength $others]} continue
      lassign [centre_of $others] centre_x centre_y
      lassign [pin_centre $iterm] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance <= $far_limit} continue
      set best ""
      set best_distance [expr {$distance - 5.0}]
      dict for {other centre} $centres {
        if {$other eq $net} continue
        lassign $centre other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        puts [format "cts: %s stays %.1f um from its leaf's registers, no leaf of %s nearer" \
          [[$iterm getInst] getName] $distance $root]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      set registers $others
      incr rehung
      puts [format "cts: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [$net getName] $distance [$best getName] $best_distance]
    }
  }
}
puts "cts: $rehung registers moved to a nearer leaf net of their tree"

proc load_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc drives_clock_sinks {net {levels 1}} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} { return 1 }
  }
  if {$levels > 1} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
          && [drives_clock_sinks [[$load findITerm Y] getNet] [expr {$levels - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# leaf buffers beside their registers
# The tree builder keeps its buffers off the banks. Where the registers of a
# gated scale line ring a bank, leaf buffers stood up to 45 um from their
# registers, and 20 clock pins read up to 66.1 ps of slew (run wga_top-signoff-3).
# Each leaf buffer of the builder moves to the centre of its registers, and
# detailed placement finds it the nearest free site before the balance below.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} { lappend sinks [pin_centre $iterm] }
  }
  if {![llength $sinks]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [$inst getLocation] x y
  if {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y) < 5.0} continue
  $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  incr moved
}
puts "cts: $moved leaf buffers moved to the centre of their registers"

# The register tree's buffers above the leaves then follow them, because their
# nets had been stretched to 85 um and read up to 63.8 ps at leaf buffer inputs.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_regs [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set drives_leaves 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]] && [drives_clock_sinks [[$load findITerm Y] getNet]]} {
      set drives_leaves 1
    }
  }
  if {!$drives_leaves} continue
  lassign [load_centre $loads] centre_x centre_y
  lassign [$inst getLocation] x y
  if {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y) < 5.0} continue
  $inst setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  incr moved
}
puts "cts: $moved buffers above the leaves moved to the centre of their loads"
detailed_placement
estimate_parasitics -placement

# leaf buffers under a net, found through buffers only
proc leaf_buffers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set driven [[$inst findITerm Y] getNet]
      if {$driven eq "NULL"} continue
      set drives_register 0
      foreach load [$driven getITerms] {
        set load_master [[[$load getInst] getMaster] getName]
        if {[$load isClocked] && ![string match BUF* $load_master] && ![string match ICG* $load_master]} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        lappend found $inst
      } else {
        lappend pending $driven
      }
    }
  }
  return $found
}

# banks on the register tree
# Each bank gets a copy of the nearest leaf buffer of the ungated register tree,
# driven from the same net.
set register_root ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_0_* [$inst getName]]} {
    set register_root [[$inst findITerm Y] getNet]
  }
}
if {$register_root eq ""} {
  error "no root buffer of the register tree"
}
set leaves [leaf_buffers $register_root]
# The buffer and its net take a plain name with an index: named after the bank's
# instance path, they were not found when the flow read its own parasitics back
# (read_spef takes the slashes as hierarchy), so the flow timed the bank clock nets
# without wires and read the banks 13.2 ps earlier than sign-off (trial on run
# wga_top-route-18: 371.5 against 384.7 ps at SS).
# The leaf is the one whose driver stands nearest the bank, since the copy's
# input wire runs from that driver: taken by the leaf's own place, the feed of
# two banks ran 71 and 77 um round the banks and read 69 ps of slew at SS.
set bank_index 0
foreach clock_pin $bank_clock_pins {
  set name [[$clock_pin getInst] getName]
  lassign [pin_centre $clock_pin] pin_x pin_y
  set nearest ""
  set best_distance inf
  foreach buffer $leaves {
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clk_leaf_bank_$bank_index]
  set net [odb::dbNet_create $block clk_bank_$bank_index]
  incr bank_index
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "bank %s on %s, beside %s" $name [$buffer getName] [$nearest getName]]
}

# clock slew
# The clock limit holds at every pin of the tree. On the first build with the
# rebuilt trunk, sign-off's extraction read up to 74.8 ps at SS behind clock gates
# of the smallest size (62.8 ps on placed wires), 63.8 ps at leaf buffers 35 to
# 85 um from their driver, and 69 ps at the bank buffers, whose feed ran 71 to
# 77 um round the banks and read 51.7 ps on placed wires. So every clock pin is
# held to 50 ps on placed wires. A gate that misses takes the next size. A tree
# buffer next to the sinks that misses gets a copy, driven from its own input
# net, for the half of its loads on the far side, and both move to the centre of
# their loads, so that no load gains a level. Higher up, where copies put long
# wires on the net above, a buffer that misses takes the next size. The trunk,
# spine, column, hub and bank buffers stay, and so do the delay buffers below,
# whose sizes are fitted within the slew target.
set slew_target 50.0
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set upper_sizes {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
proc clock_net_faults {} {
  set faults [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::slew_target} continue
    set name [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    if {![dict exists $faults $name] || [lindex [dict get $faults $name] 0] < $slew} {
      dict set faults $name [list $slew [get_full_name $pin]]
    }
  }
  return $faults
}
set copies 0
proc repair_clock_slew {} {
  global copies gate_sizes upper_sizes dbu
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set faults [clock_net_faults]
    if {![dict size $faults]} break
    set changed 0
    dict for {name fault} $faults {
      lassign $fault slew pin
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        set next [lindex $gate_sizes [expr {[lsearch -exact $gate_sizes $size] + 1}]]
        if {$next eq ""} {
          puts [format "clock slew: %s %.1f ps at %s, no larger gate" $name $slew $pin]
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
        puts [format "clock slew: %s %.1f ps at %s, %s to %s" $name $slew $pin $master $next]
        incr changed
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[regexp {^clk_(trunk|spine|column|hub|leaf_bank|delay|gate_delay|icg_delay|leaf_delay)_} $name] || ![string match BUF* $master]} {
        puts [format "clock slew: %s %.1f ps at %s, left" $name $slew $pin]
        continue
      }
      if {[llength $loads] < 2 || ![drives_clock_sinks $net 2]} {
        regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size flavour
        set next [lindex $upper_sizes [expr {[lsearch -exact $upper_sizes $size] + 1}]]
        if {$next eq ""} {
          puts [format "clock slew: %s %.1f ps at %s, left" $name $slew $pin]
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
        puts [format "clock slew: %s %.1f ps at %s, %s to %s" $name $slew $pin $master $next]
        incr changed
        continue
      }
      set xs [lmap iterm $loads {lindex [pin_centre $iterm] 0}]
      set ys [lmap iterm $loads {lindex [pin_centre $iterm] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set ordered [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [pin_centre $iterm] $axis]}]]
      set half [expr {[llength $ordered] / 2}]
      set near [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 0}]
      set far [lmap entry [lrange $ordered $half end] {lindex $entry 0}]
      set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_copy_$copies]
      set copy_net [odb::dbNet_create $block clknet_copy_$copies]
      incr copies
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      foreach buffer [list $inst $copy] group [list $near $far] {
        lassign [load_centre $group] x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
      }
      puts [format "clock slew: %s %.1f ps at %s, %d loads to %s" $name $slew $pin [llength $far] [$copy getName]]
      incr changed
    }
    if {!$changed} break
    detailed_placement
  }
  estimate_parasitics -placement
}
repair_clock_slew

# The first trunk buffer stands at the port, because the port's BUFx4 drove the
# 46 um up to the next one with 62.7 ps of slew at SS on placed wires.
set port_y [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
set net clk
foreach index {0 1 2} y [list $port_y [expr {$spine_centre / 2}] $spine_centre] {
  set net [clock_buffer $trunk_buffer $net {} [list $channel_x $y] clk_trunk_$index]
}
set spine_net $net

# partition branches
# Each partition gets a hub buffer in the spine row beside its clock pin, so that
# the trunk runs on the clock layers up to the hub and only the hub's short net
# drops to the pin on M5. With one hub a column at the spine centre, each hub net
# ran 55 um on M5 to its two pins (run wga_top-route-2).
set partition_pins {}
set columns [dict create]
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set clock_pin [[$block findInst $name] findITerm clk]
  $clock_pin connect [$block findNet $spine_net]
  lassign [pin_centre $clock_pin] x y
  set hub_y [expr {$y < $spine_centre ? $y + 1.5 : $y - 1.5}]
  clock_buffer $trunk_buffer $spine_net [list $name/clk] [list $x $hub_y] clk_hub_$name
  lappend partition_pins $name/clk
  dict lappend columns [expr {$x < $channel_x ? "west" : "east"}] [list clk_hub_$name/A $x]
}

# The spine net that fed the four hubs itself carried 380 um of wire to 81 um on
# either side of the channel, and the hubs read 127 ps of slew at SS against the
# 60 ps clock limit (signed-off fifth build). A column buffer at the spine centre
# now drives the two hubs of its column, behind a buffer halfway along the spine.
set hub_pins {}
dict for {side hubs} $columns {
  set column_x [expr {([lindex $hubs 0 1] + [lindex $hubs end 1]) / 2}]
  clock_buffer $trunk_buffer $spine_net [lmap hub $hubs {lindex $hub 0}] \
    [list $column_x $spine_centre] clk_column_$side
  clock_buffer $trunk_buffer $spine_net [list clk_column_$side/A] \
    [list [expr {($column_x + $channel_x) / 2}] $spine_centre] clk_spine_$side
  lappend hub_pins clk_spine_$side/A
}

# the top's own clock pins: its registers and the banks
set bank_pins [lmap clock_pin $bank_clock_pins { get_pins [[$clock_pin getInst] getName]/clk }]
proc own_clock_pins {} {
  return [concat [top_clock_sinks] $::bank_pins]
}

# delay buffers of a fitted size
# Every delay buffer below takes the size and flavour whose delay brings its
# measure nearest to zero while every pin on its nets stays within the slew
# target. A BUFx12f of RVT alone adds 23 to 47 ps, so gaps of up
# to half that stayed: the sixth build's gated registers came 18.9 ps before the
# others, which the step left, and the top's own clock pins spread over 59.3 ps
# after the tree (run wga_top-route-26). The measure is a script that returns the
# signed gap left.
set delay_sizes {BUFx2 BUFx4f BUFx8 BUFx12f}
set delay_flavours {SL L R}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc fit_delay {inst measure} {
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  set best ""
  foreach size $::delay_sizes {
    foreach flavour $::delay_flavours {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      set error [expr {abs([uplevel #0 $measure])}]
      set slew [expr {max([net_slew $output], [net_slew $input])}]
      # within the slew target the smaller error wins, otherwise the smaller slew
      set key [expr {$slew <= $::slew_target ? [list 0 $error] : [list 1 $slew]}]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0]
          || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
        set best [list {*}$key $master]
      }
    }
  }
  $inst swapMaster [lindex $best 2]
  return [uplevel #0 $measure]
}

# clock gates against the register tree
# The tree builder hangs the clock gates on a tree of their own and balances the
# register tree against the gates' clock pins, not against the gated registers.
# On the netlist of run wga_top-route-6 it put nine delay buffers into the
# register tree, and the ungated registers came out 34.6 ps after the gated ones.
# Once the trunk drives both trees (the gap reads 20 ps less on the port net),
# and after the slew repair, which sizes gates up and makes them earlier, a
# fitted delay buffer goes ahead of whichever side is early while the gap is
# more than the gate tolerance. The banks count with the register tree, on whose
# leaves they hang.
set gate_tolerance 6.0
set gate_root ""
set register_root ""
foreach pin $root_pins {
  set inst [$block findInst [file dirname $pin]]
  set gates 0
  dict for {name unused} [clock_loads [[$inst findITerm Y] getNet]] {
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} { incr gates }
  }
  if {$gates} { set gate_root $pin } else { set register_root $pin }
}
if {$gate_root eq "" || $register_root eq ""} {
  error "cts: no separate roots of the gates' tree and the register tree among $root_pins"
}
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [dict merge $gated [clock_loads [[$inst findITerm GCLK] getNet]]]
  }
}
set gated_sinks {}
set ungated_sinks $bank_pins
foreach pin [top_clock_sinks] {
  if {[dict exists $gated [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
    lappend gated_sinks $pin
  } else {
    lappend ungated_sinks $pin
  }
}
set gap_measure {expr {[mean_arrival $::ungated_sinks] - [mean_arrival $::gated_sinks]}}
for {set index 0} {$index < 6} {incr index} {
  set gap [uplevel #0 $gap_measure]
  puts [format "cts: %d gated registers %.1f ps before %d other clock pins" \
    [llength $gated_sinks] $gap [llength $ungated_sinks]]
  if {abs($gap) <= $gate_tolerance} break
  lassign [pin_centre [[$block findInst [file dirname [expr {$gap > 0 ? $gate_root : $register_root}]]] findITerm A]] x y
  if {$gap > 0} {
    clock_buffer $delay_buffer $spine_net [list $gate_root] [list $x [expr {$y + 1.0}]] clk_gate_delay_$index
    set gate_root clk_gate_delay_$index/A
  } else {
    clock_buffer $delay_buffer $spine_net [list $register_root] [list $x [expr {$y + 1.0}]] clk_gate_delay_$index
    set register_root clk_gate_delay_$index/A
  }
  set root_pins [list $gate_root $register_root]
  estimate_parasitics -placement
  set left [fit_delay [$block findInst clk_gate_delay_$index] $gap_measure]
  puts [format "cts: clk_gate_delay_%d %s, gap %.1f ps" $index [[[$block findInst clk_gate_delay_$index] getMaster] getName] $left]
  if {abs($left) >= abs($gap)} break
}

# clock gates one at a time
# The builder also balances the gates' clock pins among themselves with delay
# buffers. The registers of scale lines 0 and 1 then came 25 ps after the others
# and spread the top's registers over 50.5 ps (run wga_top-route-10). A gate whose
# registers come more than the gate tolerance after the register tree takes its
# clock from the net further up its own branch that brings it closest to it; one
# that comes earlier by more than that gets a fitted delay buffer at its clock
# pin, since after the slew repair the scale lines' gates came up to 24 ps before
# the register tree (sixth build, run wga_top-route-26).
set target [mean_arrival $ungated_sinks]
set gate_delays 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate_sinks {}
  dict for {name unused} [clock_loads [[$inst findITerm GCLK] getNet]] {
    lappend gate_sinks {*}[get_pins -quiet $name/CLK]
  }
  if {![llength $gate_sinks]} continue
  set gap [expr {[mean_arrival $gate_sinks] - $target}]
  set clock_pin [$inst findITerm CLK]
  if {$gap < -$gate_tolerance} {
    lassign [pin_centre $clock_pin] x y
    set name clk_icg_delay_$gate_delays
    incr gate_delays
    clock_buffer $delay_buffer [[$clock_pin getNet] getName] [list [$inst getName]/CLK] [list $x [expr {$y + 1.0}]] $name
    estimate_parasitics -placement
    set ::fit_sinks $gate_sinks
    set left [fit_delay [$block findInst $name] [list expr "\[mean_arrival \$::fit_sinks\] - $target"]]
    puts [format "cts: %s %.1f ps early, %s %s ahead, %.1f ps left" [$inst getName] [expr {-$gap}] \
      $name [[[$block findInst $name] getMaster] getName] $left]
    continue
  }
  if {$gap <= $gate_tolerance} continue
  set pin_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set best_net ""
  set best_gap $gap
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set earlier [expr {$gap - ($pin_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise])}]
    if {abs($earlier) < abs($best_gap)} {
      set best_net $net
      set best_gap $earlier
    }
  }
  if {$best_net eq ""} continue
  $clock_pin disconnect
  $clock_pin connect $best_net
  puts [format "cts: %s %.1f ps late, clocked from %s, %.1f ps expected" [$inst getName] $gap [$best_net getName] $best_gap]
}
estimate_parasitics -placement

# leaves against the top's own mean
# What the gates leave is the spread inside each tree: on the sixth build's
# placement the register tree's leaves came 398 to 435 ps and the banks 420 to
# 432 ps, as the slew repair's sizes and copies had left them (run
# wga_top-route-26). Each buffer that drives the top's own clock pins, and whose
# pins' mean lies more than the leaf tolerance from the mean of all of them, takes
# the size and flavour that brings it nearest, while every pin of its net stays
# within the slew target. A leaf still late by more than 15 ps then takes its
# clock from the net one level up, where that comes nearer and keeps the net's
# pins within the slew target, and is sized again; one still early gets a fitted
# delay buffer ahead of it. The trunk's buffers are left.
set leaf_tolerance 6.0
set leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set leaf_flavours {SL L R}
proc fit_leaf {inst sinks target} {
  set net [[$inst findITerm Y] getNet]
  set best_master [$inst getMaster]
  set best_error [expr {abs([mean_arrival $sinks] - $target)}]
  foreach size $::leaf_sizes {
    foreach flavour $::leaf_flavours {
      set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
      if {$master eq "NULL" || [$master getName] eq [[$inst getMaster] getName]} continue
      $inst swapMaster $master
      set error [expr {abs([mean_arrival $sinks] - $target)}]
      if {$error < $best_error && [net_slew $net] <= $::slew_target && [net_slew [[$inst findITerm A] getNet]] <= $::slew_target} {
        set best_error $error
        set best_master $master
      }
    }
  }
  $inst swapMaster $best_master
  return [expr {[mean_arrival $sinks] - $target}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc own_leaves {} {
  set leaves [dict create]
  foreach pin [own_clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [regexp {^clk_(trunk|spine|column|hub)_} [$driver getName]]} continue
    dict lappend leaves [$driver getName] $pin
  }
  return $leaves
}
set leaf_target [mean_arrival [own_clock_pins]]
set leaf_delays 0
set leaves_sized 0
set leaves_raised 0
dict for {name sinks} [own_leaves] {
  set inst [$block findInst $name]
  set before [expr {[mean_arrival $sinks] - $leaf_target}]
  if {abs($before) <= $leaf_tolerance} continue
  set master [[$inst getMaster] getName]
  set left [fit_leaf $inst $sinks $leaf_target]
  if {[[$inst getMaster] getName] ne $master} { incr leaves_sized }
  set how "[[$inst getMaster] getName]"
  if {$left > 15.0} {
    set input [$inst findITerm A]
    set old_net [$input getNet]
    set parent [net_driver $old_net]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]
        && ![regexp {^clk_(trunk|spine|column|hub|delay|gate_delay)_} [$parent getName]]} {
      set up_net [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $up_net
      estimate_parasitics -placement
      set raised [expr {[mean_arrival $sinks] - $leaf_target}]
      if {abs($raised) < abs($left) && [net_slew $up_net] <= $slew_target} {
        set left [fit_leaf $inst $sinks $leaf_target]
        set how "[[$inst getMaster] getName] from [$up_net getName]"
        incr leaves_raised
      } else {
        $input disconnect
        $input connect $old_net
        estimate_parasitics -placement
      }
    }
  } elseif {$left < -$leaf_tolerance} {
    set input [$inst findITerm A]
    lassign [pin_centre $input] x y
    set delay_name clk_leaf_delay_$leaf_delays
    incr leaf_delays
    clock_buffer $delay_buffer [[$input getNet] getName] [list $name/A] [list $x [expr {$y + 1.0}]] $delay_name
    estimate_parasitics -placement
    set ::fit_sinks $sinks
    set left [fit_delay [$block findInst $delay_name] [list expr "\[mean_arrival \$::fit_sinks\] - $leaf_target"]]
    set how "[[$inst getMaster] getName] behind $delay_name [[[$block findInst $delay_name] getMaster] getName]"
  }
  puts [format "cts: leaf %s %+.1f ps from the mean, %s, %+.1f ps left" $name $before $how $left]
}
estimate_parasitics -placement
puts [format "cts: %d leaves sized, %d raised a level, %d delay buffers, against a mean of %.1f ps" \
  $leaves_sized $leaves_raised $leaf_delays $leaf_target]

# latency balance
# The top's own clock pins, registers and banks, are clocked with the registers
# inside the partitions, whose latency behind the pin the view gives. Fitted
# delay buffers go ahead of the top's trees, or ahead of the hubs when the
# partitions come out later, until the means are within the balance tolerance.
# The banks count here too: left out, with the trunk's new levels, they came
# 36 ps after the partitions' registers on the sixth build (run wga_top-route-26).
set partition_latency [partition_clock_latency slow]
set insertion_limit 600.0
set balance_tolerance 4.0
set own_pins [own_clock_pins]
set balance_measure {expr {min([mean_arrival [get_pins $::partition_pins]] + $::partition_latency, $::insertion_limit) - [mean_arrival $::own_pins]}}
for {set index 0} {$index < 20} {incr index} {
  estimate_parasitics -placement
  set partition_arrival [mean_arrival [get_pins $partition_pins]]
  set top_arrival [mean_arrival $own_pins]
  set difference [uplevel #0 $balance_measure]
  puts [format "balance: partitions %.1f + %.1f ps, top %.1f ps, %+.1f ps to go" \
    $partition_arrival $partition_latency $top_arrival $difference]
  if {abs($difference) <= $balance_tolerance} break
  # beside its loads, so that the trunk drives the wire up to it: placed in the
  # channel, a small buffer of RVT drove the wire to the register tree's root
  # with 83.6 ps of slew on placed wires (trial on the sixth build's placement)
  set loads [expr {$difference > 0 ? $root_pins : $hub_pins}]
  lassign [load_centre [lmap pin $loads { [$block findInst [file dirname $pin]] findITerm [file tail $pin] }]] x y
  if {$difference > 0} {
    clock_buffer $delay_buffer $spine_net $root_pins [list $x [expr {$y + 1.0}]] clk_delay_$index
    set root_pins [list clk_delay_$index/A]
  } else {
    clock_buffer $delay_buffer $spine_net $hub_pins [list $x [expr {$y + 1.0}]] clk_delay_$index
    set hub_pins [list clk_delay_$index/A]
  }
  estimate_parasitics -placement
  set left [fit_delay [$block findInst clk_delay_$index] $balance_measure]
  puts [format "balance: clk_delay_%d %s, %+.1f ps left" $index [[[$block findInst clk_delay_$index] getMaster] getName] $left]
  if {abs($left) >= abs($difference)} break
}

# The delay buffers and moved nets are checked against the slew target again.
repair_clock_slew
set own_arrivals [lmap pin $own_pins { get_property $pin arrival_max_rise }]
puts [format "balance: top's own clock pins %.1f to %.1f ps, mean %.1f ps, spread %.1f ps; partitions' registers %.1f ps" \
  [tcl::mathfunc::min {*}$own_arrivals] [tcl::mathfunc::max {*}$own_arrivals] [mean_arrival $own_pins] \
  [expr {[tcl::mathfunc::max {*}$own_arrivals] - [tcl::mathfunc::min {*}$own_arrivals]}] \
  [expr {[mean_arrival [get_pins $partition_pins]] + $partition_latency}]]

estimate_parasitics -placement
set worst {0 none}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
}
puts [format "clock slew: %d copies, worst clock pin %.1f ps at %s on placed wires" $copies {*}$worst]


global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/4_1_cts_tree.rpt
write_db $build_dir/4_1_cts.odb

set report $build_dir/reports/4_1_cts.rpt
report_stage $report
report_clock_arrivals $report
tee -append -file $report {report_clock_skew -setup -digits 1}
tee -append -file $report {report_clock_skew -hold -digits 1}
