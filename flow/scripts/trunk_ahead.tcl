# Clock trunk route ahead of the signal route
#
# With TRUNK_AHEAD=1 (make), the stages 5_2_trunk_stacks and 5_2_trunk_upper of
# each level (flow/LEVEL/) run the two parts below, each in an openroad session of
# its own, after 5_1_global_route, and the level's 5_2_detail_route.tcl reads
# 5_2_trunk_upper.odb and holds the trunk nets fixed through the signal route
# (trunk_fix, trunk_unfix). The default, TRUNK_AHEAD=0, leaves the trunk to the
# signal route, as in the last signed-off build. The records are
# runs/trunk_ahead_1.rst (trial) and runs/trunk_ahead_2.rst (in the flow).
#
# The level's rule (the specification, section Project checks, Clock trunk
# layers) keeps the wire of every net above the leaf level of the clock tree on
# the level's clock layers; below them only pin access is allowed, no piece over
# 1 um on a layer and at most 1 um a pin in all. The detailed router takes no
# layer range for one net: routed with the signals, short trunk nets (a clock
# gate and its balance buffer, a leaf buffer and four gates) joined their pins on
# M2 to M5, and longer ones took jogs of 1 to 3 um where the tracks above a pin
# were taken. So the trunk is routed first, in two parts, each by the detailed router in a session of its own
# on a scratch copy of the design in which the trunk is the only signal routing:
#
#  1. Stacks: each trunk pin gets a small pin box on the lowest clock layer right
#     above it, and a net of its own from the pin to that box, routed with the
#     clock layers as the top of the range; the shortest route is a via stack.
#  2. Upper part: each trunk net gets a net of its own over its pin boxes, routed
#     with the clock layers as the whole range.
#
# The routed wire of both parts is appended to the trunk net in the design, with
# a piece of the lowest clock layer that joins their end points in each pin box
# where they differ. The signal route then takes the trunk nets with their wire
# type FIXED (trunk_fix, trunk_unfix).
#
# Nets with a port or a pin of a block (partition, bank) are left to the signal
# route: such pins lie below the clock layers and the upper part cannot reach
# them.

# dbu of a length in um
proc trunk_dbu {block um} {
  return [expr {int(round($um * [$block getDbUnitsPerMicron]))}]
}

# trunk nets that this route takes: every pin a standard cell's, two pins at least
proc trunk_route_nets {block ports} {
  set nets {}
  foreach net [clock_trunk_nets $block $ports] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
    set cells_only 1
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set cells_only 0 }
    }
    if {$cells_only} { lappend nets $net }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets]
}

# name of a pin, instance/pin
proc trunk_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Boxes that a pin box must keep clear of, by layer name, in bins of BIN dbu:
# the supply grid's shapes and the blocks' outlines.
proc trunk_fixed_bins {block layers bin} {
  set bins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set names {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {$via ne "NULL"} {
            lappend names [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
          }
        } else {
          lappend names [[$sbox getTechLayer] getName]
        }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        foreach name $names {
          if {$name ni $layers} continue
          trunk_bin_add bins $name $box $bin
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set rect [$inst getBBox]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    foreach name $layers { trunk_bin_add bins $name $box $bin }
  }
  return $bins
}

proc trunk_bin_add {bins_name layer box bin} {
  upvar $bins_name bins
  lassign $box x1 y1 x2 y2
  for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
    for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
      dict lappend bins $layer,$ix,$iy $box
    }
  }
}

# whether BOX grown by CLEAR touches a box of LAYER in the bins
proc trunk_bin_hits {bins layer box clear bin} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $clear}]
  set y1 [expr {$y1 - $clear}]
  set x2 [expr {$x2 + $clear}]
  set y2 [expr {$y2 + $clear}]
  for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
    for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
      if {![dict exists $bins $layer,$ix,$iy]} continue
      foreach other [dict get $bins $layer,$ix,$iy] {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
      }
    }
  }
  return 0
}

# One pin box a trunk pin, on the lowest clock layer LOWEST: a piece of minimum
# width and two pitches long along the layer, centred on a track of the layer, as
# near the pin's centre as the supply grid, the blocks and the other pin boxes
# allow. It keeps 0.1 um from the grid on its own layer, 0.05 um on the layer
# below (where the stack's last via lands), CLEAR from other pin boxes along the
# layer's direction and half of it across, and stays out from under the
# grid on the layer above, so that the upper part can leave it by a via as well
# as along the layer: with 0.1 um between pin boxes and none from the layer above,
# three boxes of packed clock gates on one track left a short that the router
# could not clear (trial on the top, runs/trunk_route_1.rst). Returns a dict of
# pin name to {x1 y1 x2 y2}.
proc trunk_pin_boxes {block nets lowest below above along_um across_um {reach 16}} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $lowest]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set across_grid [$block findTrackGrid $layer]
  set tracks [lsort -integer -unique [expr {$horizontal ? [$across_grid getGridY] : [$across_grid getGridX]}]]
  # the box is centred on a track of the layer above, where the upper part's
  # first via stands
  set above_grid [$block findTrackGrid [$tech findLayer $above]]
  set alongs [lsort -integer -unique [expr {$horizontal ? [$above_grid getGridX] : [$above_grid getGridY]}]]
  lassign [trunk_enclosure $tech $layer] half_along half_across
  set bin [trunk_dbu $block 5.0]
  set along_clear [trunk_dbu $block $along_um]
  set across_clear [trunk_dbu $block $across_um]
  set grid_clear [trunk_dbu $block 0.1]
  set landing_clear [trunk_dbu $block 0.05]
  set bins [trunk_fixed_bins $block [list $lowest $below $above] $bin]
  set boxes [dict create]
  foreach net $nets {
    foreach iterm [lsort -command {apply {{a b} {string compare [trunk_pin_name $a] [trunk_pin_name $b]}}} [$net getITerms]] {
      set rect [$iterm getBBox]
      set cx [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set cy [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set across [expr {$horizontal ? $cy : $cx}]
      set along [expr {$horizontal ? $cx : $cy}]
      set candidates {}
      foreach track [trunk_nearest $tracks $across $reach] {
        foreach centre [trunk_nearest $alongs $along $reach] {
          lappend candidates [list [expr {abs($track - $across) + abs($centre - $along)}] $track $centre]
        }
      }
      set found {}
      foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
        lassign $candidate distance track centre
        if {$horizontal} {
          set box [list [expr {$centre - $half_along}] [expr {$track - $half_across}] \
            [expr {$centre + $half_along}] [expr {$track + $half_across}]]
        } else {
          set box [list [expr {$track - $half_across}] [expr {$centre - $half_along}] \
            [expr {$track + $half_across}] [expr {$centre + $half_along}]]
        }
        if {[trunk_bin_hits $bins $lowest $box $grid_clear $bin]} continue
        if {[trunk_bin_hits $bins $below $box $landing_clear $bin]} continue
        if {[trunk_bin_hits $bins $above $box 0 $bin]} continue
        # other pin boxes: ALONG_UM along the layer, ACROSS_UM across it
        lassign $box x1 y1 x2 y2
        set grow [expr {$along_clear - $across_clear}]
        set along_box [expr {$horizontal ? [list [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2] \
          : [list $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]]}]
        if {[trunk_bin_hits $bins pinbox $along_box $across_clear $bin]} continue
        set found $box
        break
      }
      if {![llength $found]} { error "trunk route: no room for a pin box over [trunk_pin_name $iterm]" }
      trunk_bin_add bins pinbox $found $bin
      dict set boxes [trunk_pin_name $iterm] $found
    }
  }
  return $boxes
}

# the REACH values of a sorted list nearest to VALUE on either side
proc trunk_nearest {values value reach} {
  set first 0
  set last [expr {[llength $values] - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $values $middle] < $value} { set first [expr {$middle + 1}] } else { set last $middle }
  }
  return [lrange $values [expr {max(0, $first - $reach)}] [expr {$first + $reach}]]
}

# Half the extent, along and across LAYER's direction, of the largest enclosure
# that the default vias to and from LAYER have on it: a pin box of that size
# holds the last via of the stack and the first of the upper part at one point.
proc trunk_enclosure {tech layer} {
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set along 0
  set across 0
  foreach via [$tech getVias] {
    if {![$via isDefault]} continue
    if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set dx [expr {max(abs([$box xMin]), abs([$box xMax]))}]
      set dy [expr {max(abs([$box yMin]), abs([$box yMax]))}]
      set along [expr {max($along, $horizontal ? $dx : $dy)}]
      set across [expr {max($across, $horizontal ? $dy : $dx)}]
    }
  }
  if {!$along} { error "trunk route: no default via reaches [$layer getName]" }
  return [list $along $across]
}

# Leaves NETS' pins on nets of their own in a scratch design: every other signal
# net is destroyed, the supply nets stay.
proc trunk_scratch_clear {block keep} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$net in $keep} continue
    odb::dbNet_destroy $net
    incr destroyed
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} { odb::dbBTerm_destroy $bterm }
  }
  return $destroyed
}

# a port of NET with one pin box on LAYER
proc trunk_box_port {block net name layer box} {
  set bterm [odb::dbBTerm_create $net $name]
  if {$bterm eq "NULL"} { error "trunk route: cannot create port $name" }
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
  return $bterm
}

# violations in a report of detailed_route -output_drc
proc trunk_violations {report} {
  if {![file exists $report]} { error "trunk route: no violation report $report" }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $channel
  return $count
}

proc trunk_write_boxes {path boxes} {
  set channel [open $path w]
  puts $channel "# pin boxes of the clock trunk route (flow/trials/trunk_ahead.tcl): pin x1 y1 x2 y2 in dbu"
  dict for {pin box} $boxes { puts $channel [list $pin {*}$box] }
  close $channel
}

proc trunk_read_boxes {path} {
  set boxes [dict create]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict set boxes [lindex $line 0] [lrange $line 1 4]
  }
  close $channel
  return $boxes
}

# Appends the wire of each scratch net to its trunk net in the output block, and
# with PIECES, a piece of LAYER over each pin box. WIRES is a list of
# {trunk_net_name scratch_net}.
proc trunk_append_wires {out_block wires} {
  foreach entry $wires {
    lassign $entry name scratch
    set net [$out_block findNet $name]
    if {$net eq "NULL"} { error "trunk route: no net $name in the output design" }
    set source [$scratch getWire]
    if {$source eq "NULL"} { error "trunk route: [$scratch getName] has no wire" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    $wire append $source
  }
}

# points of a net's wire on LAYER, {x y} each: the points of its paths on the
# layer and the vias that reach it
proc trunk_layer_points {wire layer} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set current NULL
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set current [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set last [lrange [$decoder getPoint] 0 1]
      if {$current eq $layer} { lappend points $last }
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [$decoder getPoint_ext] 0 1]
      if {$current eq $layer} { lappend points $last }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      if {[llength $last] && ([$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer)} { lappend points $last }
      set current [$decoder getLayer]
    }
  }
  return $points
}

# the shapes of a wire on LAYER, {x1 y1 x2 y2} each, vias by their boxes there
proc trunk_layer_shapes {wire layer} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne $layer} continue
          lappend shapes [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
            [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# whether two boxes overlap or abut
proc trunk_touches {a b} {
  return [expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
                [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}]
}

# name of the routing layer below LAYER
proc trunk_layer_below {name} {
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer $name] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level - 1} { return [$layer getName] }
  }
  error "trunk route: no routing layer below $name"
}

# the detailed router on the scratch design, from BOTTOM to TOP; no violation may
# be left
proc trunk_scratch_route {bottom top report} {
  set_routing_layers -signal $bottom-$top
  global_route -allow_congestion
  # The global router adds guides a layer above a pin on the top of the range,
  # which the detailed router refuses.
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set kept {}
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set via [$guide getViaLayer]
      set via_level [expr {$via eq "NULL" ? $level : [$via getRoutingLevel]}]
      if {$level > $high || $via_level > $high || ($level < $low && $level > 1) || ($via_level < $low && $via_level > 1)} {
        incr dropped
        continue
      }
      lappend kept [list [$guide getLayer] $via [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via box congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via $box $congested]
      if {$to_term} { $guide setIsConnectedToTerm 1 }
      if {$jumper} { $guide setIsJumper 1 }
    }
  }
  puts "trunk route: $dropped guides outside $bottom-$top dropped"
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  set violations [trunk_violations $report]
  if {$violations} { error "trunk route: the router left $violations violations ($report)" }
}

# Part 1: stacks. Reads DB_IN as the scratch design and again as the output.
proc trunk_route_stacks {db_in db_out boxes_file report ports bottom clock_layers clearances} {
  read_db $db_in
  set block [ord::get_db_block]
  lassign $clock_layers lowest top
  set below [trunk_layer_below $lowest]
  set nets [trunk_route_nets $block $ports]
  set count 0
  foreach net $nets { incr count [llength [$net getITerms]] }
  puts "trunk stacks: [llength $nets] trunk nets, $count pins"
  set boxes [trunk_pin_boxes $block $nets $lowest $below $top {*}$clearances]
  trunk_write_boxes $boxes_file $boxes

  set layer [[[ord::get_db] getTech] findLayer $lowest]
  set scratch {}
  set index 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin_net [odb::dbNet_create $block trunk_pin_$index]
      $iterm disconnect
      $iterm connect $pin_net
      trunk_box_port $block $pin_net trunk_pin_$index $layer [dict get $boxes [trunk_pin_name $iterm]]
      lappend scratch [list [$net getName] $pin_net]
      incr index
    }
  }
  set destroyed [trunk_scratch_clear $block [lmap entry $scratch { lindex $entry 1 }]]
  puts "trunk stacks: $destroyed other nets left out of the scratch design"
  trunk_scratch_route $bottom $lowest $report

  set out [odb::dbDatabase_create]
  odb::read_db $out $db_in
  set out_block [[$out getChip] getBlock]
  trunk_append_wires $out_block $scratch
  odb::write_db $out $db_out
}

# Part 2: the upper part. Reads DB_IN as the scratch design and again as the output.
proc trunk_route_upper {db_in db_out boxes_file report ports clock_layers} {
  read_db $db_in
  set block [ord::get_db_block]
  lassign $clock_layers lowest top
  set nets [trunk_route_nets $block $ports]
  set boxes [trunk_read_boxes $boxes_file]
  set layer [[[ord::get_db] getTech] findLayer $lowest]
  set scratch {}
  set net_boxes {}
  set index 0
  set port 0
  set extra 0
  foreach net $nets {
    set upper [odb::dbNet_create $block trunk_upper_$index]
    set kept {}
    # The stacks' own shapes on the lowest clock layer (the last via's enclosure,
    # short pieces to the box) join the pin box that they touch, so that the
    # upper part keeps its spacing to them: without them, it ran against the
    # stacks of other nets on M6 (trial on the top, runs/trunk_route_1.rst).
    set shapes [trunk_layer_shapes [$net getWire] $layer]
    foreach iterm [$net getITerms] {
      set box [dict get $boxes [trunk_pin_name $iterm]]
      set bterm [trunk_box_port $block $upper trunk_box_$port $layer $box]
      set bpin [lindex [$bterm getBPins] 0]
      set region $box
      foreach shape $shapes {
        if {[trunk_touches $shape $box]} {
          odb::dbBox_create $bpin $layer {*}$shape
          incr extra
          lassign $region r1 r2 r3 r4
          lassign $shape s1 s2 s3 s4
          set region [list [expr {min($r1, $s1)}] [expr {min($r2, $s2)}] [expr {max($r3, $s3)}] [expr {max($r4, $s4)}]]
        }
      }
      # the parts may end anywhere on the box and the stack's shapes that it holds
      lappend kept $region
      incr port
    }
    lappend scratch [list [$net getName] $upper]
    lappend net_boxes [$net getName] $kept
    incr index
  }
  puts "trunk upper: [llength $nets] trunk nets, $port pin boxes, $extra shapes of the stacks joined to them"
  trunk_scratch_clear $block [lmap entry $scratch { lindex $entry 1 }]
  trunk_scratch_route $lowest $top $report

  set out [odb::dbDatabase_create]
  odb::read_db $out $db_in
  set out_block [[$out getChip] getBlock]
  set out_layer [[$out getTech] findLayer $lowest]
  # where the stack ends in each pin box, before the upper part is added
  set stack_ends [dict create]
  foreach {name kept} $net_boxes {
    dict set stack_ends $name [trunk_box_ends [[$out_block findNet $name] getWire] $out_layer $kept]
  }
  trunk_append_wires $out_block $scratch
  trunk_join_ends $out_block $net_boxes $stack_ends $scratch $out_layer $layer
  trunk_bridge_gaps $out_block [trunk_route_nets $out_block $ports] $clock_layers [trunk_dbu $out_block 0.2]
  odb::write_db $out $db_out
}

# In each box of BOXES, the point of WIRE on LAYER nearest the box's centre, or {}
proc trunk_box_ends {wire layer boxes} {
  set points [trunk_layer_points $wire $layer]
  set ends {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set best {}
    set best_distance {}
    foreach point $points {
      lassign $point x y
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {![llength $best] || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  return $ends
}

# The stack and the upper part each end at a point of their own in the pin box;
# where the points differ, a piece of the lowest clock layer joins them, so that
# the wire joins at points, as the router's connectivity check and the extraction
# read it (a piece laid over the whole box left nets open where a part ended
# inside it, trial on the top, runs/trunk_route_1.rst).
proc trunk_join_ends {out_block net_boxes stack_ends scratch out_layer scratch_layer} {
  set joined 0
  foreach entry $scratch {
    lassign $entry name upper
    set boxes [dict get $net_boxes $name]
    set upper_ends [trunk_box_ends [$upper getWire] $scratch_layer $boxes]
    set wire [[$out_block findNet $name] getWire]
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach a [dict get $stack_ends $name] b $upper_ends box $boxes {
      if {![llength $a] || ![llength $b]} {
        error "trunk route: $name has no [expr {[llength $a] ? "upper part" : "stack"}] end in its pin box $box"
      }
      if {$a eq $b} continue
      lassign $a ax ay
      lassign $b bx by
      $encoder newPath $out_layer ROUTED
      $encoder addPoint $ax $ay
      if {$ax != $bx && $ay != $by} { $encoder addPoint $bx $ay }
      $encoder addPoint $bx $by
      incr joined
    }
    $encoder end
  }
  puts "trunk upper: $joined pin boxes where the stack and the upper part end apart, joined"
}

# The wire of NET encoded again with every path of wire type TYPE (ROUTED or
# FIXED). The detailed router takes a net as fixed, and never rips it up, only
# where its encoded wire starts with a FIXED path; the net's own wire type
# (dbNet setWireType) does not reach it.
proc trunk_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk route: [$net getName] has no wire" }
  set before [trunk_wire_shapes $wire]
  set raw_before [trunk_wire_raw $wire]
  # A patch's offsets are not readable from Tcl through the decoder (getRect
  # returns them through references); they are read from the wire's raw words,
  # the k-th patch of the decoder being the k-th patch there.
  set rects [trunk_wire_rects $wire]
  set rect_index 0
  # the wire's operations, read in full before it is written again
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # the decoder gives a branch's start, the junction, as a point of its own,
  # which the encoder adds by itself
  set branch 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$branch && ($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT)} {
      set branch 0
      continue
    }
    set branch [expr {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT}]
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend ops [list junction [$decoder getJunctionValue]]
    } elseif {$op == $odb::dbWireDecoder_SHORT} {
      lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend ops [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend ops [list bterm [$decoder getBTerm]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list rule [$decoder getRule]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$rect_index >= [llength $rects]} {
        error "trunk route: [$net getName] has more patches in its decoded wire than in its raw words"
      }
      lappend ops [list rect {*}[lindex $rects $rect_index]]
      incr rect_index
    } else {
      error "trunk route: [$net getName] has a wire operation ($op) that is not read here"
    }
  }
  # written again, a rule joined to the path it follows, old junction ids mapped
  # to the new ones
  set ids [dict create]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set entry [lindex $ops $i]
    set rule {}
    if {[lindex $entry 0] in {path junction short} && $i + 1 < $count
        && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
      set rule [lindex $ops [expr {$i + 1}] 1]
      incr i
    }
    switch [lindex $entry 0] {
      path {
        if {$rule ne ""} {
          $encoder newPath [lindex $entry 1] $type $rule
        } else {
          $encoder newPath [lindex $entry 1] $type
        }
      }
      junction {
        set id [dict get $ids [lindex $entry 1]]
        if {$rule ne ""} {
          $encoder newPath $id $type $rule
        } else {
          $encoder newPath $id $type
        }
      }
      short {
        set id [dict get $ids [lindex $entry 1]]
        if {$rule ne ""} {
          $encoder newPathShort $id [lindex $entry 2] $type $rule
        } else {
          $encoder newPathShort $id [lindex $entry 2] $type
        }
      }
      point {
        dict set ids [lindex $entry 1] [$encoder addPoint {*}[lrange $entry 2 end]]
      }
      tech_via { dict set ids [lindex $entry 1] [$encoder addTechVia [lindex $entry 2]] }
      via { dict set ids [lindex $entry 1] [$encoder addVia [lindex $entry 2]] }
      rect { $encoder addRect {*}[lrange $entry 1 4] }
      iterm { $encoder addITerm [lindex $entry 1] }
      bterm { $encoder addBTerm [lindex $entry 1] }
      rule { error "trunk route: [$net getName] has a rule that follows no path" }
    }
  }
  $encoder end
  if {$rect_index != [llength $rects]} {
    error "trunk route: [$net getName] has [llength $rects] patches in its raw words, $rect_index decoded"
  }
  if {[trunk_wire_shapes $wire] ne $before} {
    error "trunk route: [$net getName] has other shapes once encoded as $type"
  }
  if {[trunk_wire_raw $wire] ne $raw_before} {
    error "trunk route: [$net getName] has other raw words once encoded as $type"
  }
}

# Raw words of a wire (dbWire getOpcode, getData), with the wire type of the
# words that start a path (PATH, SHORT, JUNCTION: codes 0 to 2 in the low five
# bits of the opcode, the type above them) masked off: a wire encoded again
# with another type must give the same list.
proc trunk_wire_raw {wire} {
  set words {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    set opcode [$wire getOpcode $i]
    if {($opcode & 0x1f) <= 2} { set opcode [expr {$opcode & 0x1f}] }
    lappend words [list $opcode [$wire getData $i]]
  }
  return $words
}

# The patches of a wire in their order, {dx1 dy1 dx2 dy2} each: a RECT word
# (code 14 in the low five bits) and three OPERAND words (code 11).
proc trunk_wire_rects {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) != 14} continue
    if {$i + 3 >= $length} { error "trunk route: a patch at word $i of a wire has no offsets" }
    set rect [list [$wire getData $i]]
    foreach j {1 2 3} {
      set k [expr {$i + $j}]
      if {([$wire getOpcode $k] & 0x1f) != 11} { error "trunk route: a patch at word $i of a wire has no operand at word $k" }
      lappend rect [$wire getData $k]
    }
    lappend rects $rect
    incr i 3
  }
  return $rects
}

# every shape of a wire, {layer x1 y1 x2 y2} each (a via by its name and
# origin), sorted
proc trunk_wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        lappend shapes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The signal route keeps the trunk nets' wire as it finds it: each is encoded
# with FIXED paths ahead of it and with ROUTED paths again after it.
proc trunk_fix {nets} {
  foreach net $nets { trunk_wire_type $net FIXED }
}

proc trunk_unfix {nets} {
  foreach net $nets { trunk_wire_type $net ROUTED }
}

# the shapes of each net's wire, by net name
proc trunk_snapshot {nets} {
  set shapes [dict create]
  foreach net $nets {
    set wire [$net getWire]
    dict set shapes [$net getName] [expr {$wire eq "NULL" ? {} : [trunk_wire_shapes $wire]}]
  }
  return $shapes
}

# how many nets of a snapshot have other shapes now; their names are printed
proc trunk_changed {block before} {
  set changed 0
  dict for {name shapes} $before {
    set net [$block findNet $name]
    set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
    set now [expr {$wire eq "NULL" ? {} : [trunk_wire_shapes $wire]}]
    if {$now ne $shapes} {
      puts "trunk route: $name has other shapes after the signal route"
      incr changed
    }
  }
  puts "trunk route: $changed of [dict size $before] trunk nets changed by the signal route"
  return $changed
}

# Gaps along one track between two pieces of one trunk net on LAYER: the ends of
# a stack and of the upper part can stop a few tens of nm apart in a pin box, and
# such a gap breaks the layer's end-of-line keep-out, which neither route sees
# (the upper part takes the stack's shapes as its pin, and the signal route does
# not judge two fixed shapes): run wga_part-trunk-15 left one on M5 that
# sign-off's routing check found (runs/trunk_ahead_2.rst). Returns
# {net layer x1 y1 x2 y2} for each gap of at most MAX_GAP dbu, the box of the
# gap itself, between pieces of equal width on the same track.
proc trunk_gaps {block nets layer_names max_gap} {
  set tech [$block getTech]
  set gaps {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach name $layer_names {
      set layer [$tech findLayer $name]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      # pieces by track: across range -> list of along ranges
      set tracks [dict create]
      foreach shape [trunk_layer_shapes $wire $layer] {
        lassign $shape x1 y1 x2 y2
        if {$vertical} {
          dict lappend tracks [list $x1 $x2] [list $y1 $y2]
        } else {
          dict lappend tracks [list $y1 $y2] [list $x1 $x2]
        }
      }
      dict for {across alongs} $tracks {
        # merged along ranges, then the gaps between neighbours
        set merged {}
        foreach range [lsort -integer -index 0 $alongs] {
          lassign $range a b
          if {[llength $merged] && $a <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
          } else {
            lappend merged [list $a $b]
          }
        }
        for {set i 1} {$i < [llength $merged]} {incr i} {
          set from [lindex $merged [expr {$i - 1}] 1]
          set to [lindex $merged $i 0]
          if {$to - $from > $max_gap} continue
          lassign $across c1 c2
          if {$vertical} {
            lappend gaps [list [$net getName] $name $c1 $from $c2 $to]
          } else {
            lappend gaps [list [$net getName] $name $from $c1 $to $c2]
          }
        }
      }
    }
  }
  return $gaps
}

# Fills each gap of trunk_gaps with a piece of its layer, of the width of the
# pieces it joins, where no other shape on the layer (another net's wire, the
# supply grid, a block) comes within the layer's spacing of the piece. Returns
# the gaps left open.
proc trunk_bridge_gaps {block nets layer_names max_gap} {
  set tech [$block getTech]
  set gaps [trunk_gaps $block $nets $layer_names $max_gap]
  set bin [trunk_dbu $block 5.0]
  set bins [trunk_fixed_bins $block $layer_names $bin]
  # other nets' wire on the layers
  foreach other [$block getNets] {
    if {[$other isSpecial]} continue
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    foreach name $layer_names {
      foreach shape [trunk_layer_shapes $wire [$tech findLayer $name]] {
        trunk_bin_add bins wire,$name [concat $shape [list [$other getName]]] $bin
      }
    }
  }
  set open {}
  set bridged 0
  foreach gap $gaps {
    lassign $gap name layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    if {[trunk_bin_hits $bins $layer_name [list $x1 $y1 $x2 $y2] $spacing $bin]
        || [trunk_bridge_blocked $bins $layer_name $name [list $x1 $y1 $x2 $y2] $spacing $bin]} {
      puts "trunk route: gap of $name on $layer_name at $x1 $y1 $x2 $y2 left open: another shape is within [$layer getSpacing] dbu"
      lappend open $gap
      continue
    }
    set net [$block findNet $name]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set width [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
    if {$width != [$layer getWidth]} {
      puts "trunk route: gap of $name on $layer_name at $x1 $y1 $x2 $y2 left open: its pieces are $width dbu wide, not the layer's [$layer getWidth]"
      $encoder end
      lappend open $gap
      continue
    }
    # a path of the layer's width whose ends, extended by half the width, reach
    # half a width into each piece
    $encoder newPath $layer ROUTED
    if {$vertical} {
      set cx [expr {($x1 + $x2) / 2}]
      $encoder addPoint $cx $y1
      $encoder addPoint $cx $y2
    } else {
      set cy [expr {($y1 + $y2) / 2}]
      $encoder addPoint $x1 $cy
      $encoder addPoint $x2 $cy
    }
    $encoder end
    incr bridged
  }
  puts "trunk route: [llength $gaps] gaps of at most $max_gap dbu along a track in trunk wire on [join $layer_names {, }], $bridged filled, [llength $open] left open"
  set left [llength [trunk_gaps $block $nets $layer_names $max_gap]]
  if {$left != [llength $open]} {
    error "trunk route: $left gaps found after the fill, [llength $open] expected"
  }
  return $open
}

# whether a wire of another net than NAME on LAYER comes within CLEAR of BOX
proc trunk_bridge_blocked {bins layer name box clear bin} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $clear}]
  set y1 [expr {$y1 - $clear}]
  set x2 [expr {$x2 + $clear}]
  set y2 [expr {$y2 + $clear}]
  for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
    for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
      if {![dict exists $bins wire,$layer,$ix,$iy]} continue
      foreach other [dict get $bins wire,$layer,$ix,$iy] {
        lassign $other a1 b1 a2 b2 owner
        if {$owner eq $name} continue
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
      }
    }
  }
  return 0
}
