source flow/part/settings.tcl
source flow/part/corners.tcl
read_corner_libs {slow fast}
read_db $build_dir/3_4_detail_place.odb
read_sdc flow/sdc/wga_part.func.sdc
set_dont_use $kit_dont_use

set_kit_rc $clock_layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# macro clock pins
# The tree builder would give the SRAM clock pins a macro tree of their own, clocked
# well before the flops. They are taken off before the tree is built and each gets a
# buffer at the leaf level of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# clock tree
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets

# leaf buffers of each root net, found through buffers only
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
      set output [$inst findITerm Y]
      set driven [$output getNet]
      if {$driven eq "NULL"} continue
      set drives_register 0
      foreach load [$driven getITerms] {
        if {[$load isClocked] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set drives_register 1
        }
      }
      if {$drives_register} { lappend found $inst } else { lappend pending $driven }
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macro clock pins on the register tree
# Each SRAM clock pin loads 25 fF, so its buffer is the largest clock buffer, which
# brings the macros within a few ps of the flops on the same leaf level.
set leaves {}
foreach entry $macro_clock_pins {
  set root [lindex $entry 1]
  if {![dict exists $leaves $root]} { dict set leaves $root [leaf_buffers $root] }
}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin root
  lassign [pin_center $pin] pin_x pin_y
  set nearest ""
  set best_distance inf
  foreach buffer [dict get $leaves $root] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} { error "no leaf buffer under [$root getName]" }
  set input_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock pin %s/%s on %s, beside %s" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$buffer getName] [$nearest getName]]
  incr index
}

# port buffer
# The builder leaves the port driving the tree's root and the first delay buffer,
# 50 um and 10 um away. Behind the port's BUFx4 that net read 75.9 ps of slew at
# the root at SS against the 60 ps clock limit (signed-off fifth build). A buffer
# at the pin takes both loads, so the port sees one input on a short wire.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {[[$block getCoreArea] yMax] / 1000.0 - 1.0}]
set port_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net clk \
  -location [list $port_x $port_y] -buffer_name clkbuf_port -net_name clknet_port]
set port_buffer [sta::sta_to_db_inst $port_buffer]
$port_buffer rename clkbuf_port
[[$port_buffer findITerm Y] getNet] rename clknet_port
[[$port_buffer findITerm Y] getNet] setSigType CLOCK
global_connect

detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/4_1_cts_tree.rpt

write_db $build_dir/4_1_cts.odb
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
