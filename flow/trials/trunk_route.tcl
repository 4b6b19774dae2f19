# Detailed route of the clock trunk on the clock layers, ahead of all other nets
#
# A trial, not part of the flow: no stage sources it. On the partition its trunk
# route left 157.94 um of trunk wire below M5 in 5 faults with windows up to 0.9 um
# across, and did not converge (3 violations) with windows up to 0.7 um; the record
# is runs/wga_part_route_5.rst. To try it, the detailed-route stage of a level calls
#   source flow/scripts/clock_trunk.tcl
#   source flow/trials/trunk_route.tcl
#   detailed_route_level $build_dir {clk} $signal_layers $clock_layers 0.36
# in place of its read_db and detailed_route.
#
# The detailed router takes no layer range for a net of its own: given the whole
# signal range it lays trunk wire below the clock layers, as pin-access jogs and as
# short runs between two pins at one height, even where the global route left the
# trunk no guide there (project check clock_layers). So the trunk is routed first,
# alone, while blockages cover every layer below the clock layers except a window
# round each trunk pin; the trunk's wire is then held as fixed special shapes while
# the other nets route, and given back as ordinary wire.
#
# route_clock_trunk TRUNK LOWER RANGE MARGIN DRC_REPORT
#   TRUNK   the trunk nets (clock_trunk_nets)
#   LOWER   the routing layers below the level's lowest clock layer
#   RANGE   the layer range of the trunk route, such as M2-M6
#   MARGIN  the window round each trunk pin shape, in um, on each side
# It returns the number of violations that the trunk route left.

proc trunk_um_to_dbu {block value} {
  return [expr {int(round($value * [$block getDbUnitsPerMicron]))}]
}

# the rectangles that cover AREA less the union of BOXES, in horizontal bands
proc trunk_complement {area boxes} {
  lassign $area ax1 ay1 ax2 ay2
  set ys [list $ay1 $ay2]
  foreach box $boxes {
    lappend ys [expr {max($ay1, min($ay2, [lindex $box 1]))}] [expr {max($ay1, min($ay2, [lindex $box 3]))}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y1 [lindex $ys $i]
    set y2 [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 1] <= $y1 && [lindex $box 3] >= $y2} {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x $ax1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx1 sx2
      if {$sx1 > $x} { lappend rects [list $x $y1 [expr {min($sx1, $ax2)}] $y2] }
      if {$sx2 > $x} { set x $sx2 }
    }
    if {$x < $ax2} { lappend rects [list $x $y1 $ax2 $y2] }
  }
  return $rects
}

# A window round every pin of the trunk nets: the bounding box of the pin's shapes,
# MARGIN_UM on each side but at most CAP_UM across, centred on the pin. The check
# clock_layers allows pieces of 1 um below the clock layers; windows round each shape
# of a clock gate's pin (an M2 bar of 0.4 um and M1 stubs) joined into regions of
# 1.3 um, where the trunk route laid pieces of 1.04 to 1.19 um (first trunk pass on
# the partition). With one window a pin at most 0.9 um across, the windows of clock
# gates packed less than 1 um apart, on different trunk nets, still joined, and
# pieces of 1.01 to 1.44 um remained in 5 faults (second pass), so the cap is 0.7 um.
proc trunk_window {x1 y1 x2 y2 margin cap} {
  set width [expr {min($x2 - $x1 + 2 * $margin, $cap)}]
  set height [expr {min($y2 - $y1 + 2 * $margin, $cap)}]
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  return [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
}

proc trunk_windows {block trunk margin_um {cap_um 0.7}} {
  set margin [trunk_um_to_dbu $block $margin_um]
  set cap [trunk_um_to_dbu $block $cap_um]
  set windows {}
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [trunk_window [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin $cap]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend windows [trunk_window [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin $cap]
    }
  }
  return $windows
}

# violations listed in a report of detailed_route -output_drc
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

proc route_clock_trunk {trunk lower range margin_um drc_report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # Every other signal net is held back: its guides are kept aside and its pins are
  # taken off it, since the router looks for an access point to every connected pin
  # and finds none under the blockages (DRT-0300). The router reads the blockages
  # only when it first reads the design, so this runs in a session of its own.
  set held {}
  set guides [dict create]
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunk} continue
    set kept {}
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides $net $kept
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    dict set connections $net $pins
    $net clearGuides
    $net setSpecial
    lappend held $net
  }

  # blockages below the clock layers, with a window round each trunk pin
  set die [$block getDieArea]
  set windows [trunk_windows $block $trunk $margin_um]
  set rects [trunk_complement [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
  set blockages {}
  foreach name $lower {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "trunk route: no layer $name" }
    foreach rect $rects {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  puts "trunk route: [llength $trunk] trunk nets on $range, [llength $held] nets held,\
    [llength $windows] pin windows of [format %.2f $margin_um] um, [llength $blockages] blockages on [join $lower {, }]"

  set_routing_layers -signal $range
  set status [catch {detailed_route -output_drc $drc_report -verbose 1} message]

  # the held nets and their guides come back whatever the route gave
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  foreach net $held {
    $net clearSpecial
    foreach iterm [dict get $connections $net] { $iterm connect $net }
    foreach kept [dict get $guides $net] {
      lassign $kept layer via_layer box congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      if {$to_term} { $guide setIsConnectedToTerm 1 }
      if {$jumper} { $guide setIsJumper 1 }
    }
  }
  if {$status} {
    puts "trunk route: FAILED: $message"
    return -1
  }
  set unrouted 0
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} {
    puts "trunk route: FAILED: $unrouted trunk nets have no wire"
    return -1
  }
  set violations [trunk_violations $drc_report]
  puts "trunk route: $violations violations left by the trunk route"
  return $violations
}

# The trunk's wire is copied into fixed special shapes of the same nets, so that the
# router keeps its spacing and leaves it alone. The router drops the ordinary wire of
# a special net, so the wire is detached from its net meanwhile. The trunk's pins are
# taken off it too: with them on a special net, the router stopped with a
# segmentation fault in dbITerm::setAccessPoint as it wrote its result (partition,
# after 35 minutes of routing), and without them it did not.
proc hold_clock_trunk {trunk} {
  global trunk_detached_wires trunk_pins
  set trunk_detached_wires [dict create]
  set trunk_pins [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    # a special net's guides stop the router (DRT-0218), and the trunk needs none now
    $net clearGuides
    $wire detach
    dict set trunk_detached_wires $net $wire
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    dict set trunk_pins $net $pins
    $net setSpecial
  }
}

proc release_clock_trunk {trunk} {
  global trunk_detached_wires trunk_pins
  foreach net $trunk {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm [dict get $trunk_pins $net] { $iterm connect $net }
    if {[$net getWire] ne "NULL"} { error "trunk route: the router gave [$net getName] a wire of its own" }
    [dict get $trunk_detached_wires $net] attach $net
    if {[$net getWire] eq "NULL"} { error "trunk route: [$net getName] lost its wire" }
  }
}

# the routing layers from BOTTOM up to the one below LOWEST
proc trunk_lower_layers {bottom lowest} {
  set tech [[ord::get_db] getTech]
  set from [[$tech findLayer $bottom] getRoutingLevel]
  set to [[$tech findLayer $lowest] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $from && $level < $to} { lappend layers [$layer getName] }
  }
  return $layers
}

# RANGE is {BOTTOM LOWEST TOP}: the trunk routes from BOTTOM to TOP, and the layers
# from BOTTOM to the one below LOWEST, the lowest clock layer, are blocked.
# Runs trunk_pass.tcl on DB_IN in a session of its own and returns 1 when it wrote
# DB_OUT with the trunk routed and clean, else 0, with its reason printed.
proc run_trunk_pass {db_in db_out ports range margin_um report log} {
  file delete -force $db_out $report
  set ::env(TRUNK_DB_IN) $db_in
  set ::env(TRUNK_DB_OUT) $db_out
  set ::env(TRUNK_PORTS) $ports
  set ::env(TRUNK_RANGE) $range
  set ::env(TRUNK_MARGIN) $margin_um
  set ::env(TRUNK_REPORT) $report
  set status [catch {exec openroad -exit -no_init -threads [ord::thread_count] -log $log \
    flow/trials/trunk_pass.tcl > /dev/null 2>@1} message]
  set summary [exec sh -c "grep -E '^trunk (route|pass):' $log || true"]
  puts $summary
  if {$status || ![file exists $db_out]} {
    puts "trunk route: NOT USED, the trunk pass failed (log $log); the trunk is routed with the other nets"
    return 0
  }
  return 1
}

# The detailed route of a level: the trunk first in a session of its own, then the
# other nets with the trunk held. Returns 1 when the trunk was routed first.
proc detailed_route_level {build_dir ports signal_range clock_range margin_um} {
  set trunk_db $build_dir/5_2_trunk.odb
  set used [run_trunk_pass $build_dir/5_1_global_route.odb $trunk_db $ports \
    [list [lindex $signal_range 0] [lindex $clock_range 0] [lindex $clock_range end]] $margin_um \
    $build_dir/reports/5_2_trunk_drc.rpt $build_dir/5_2_trunk.log]
  read_db [expr {$used ? $trunk_db : "$build_dir/5_1_global_route.odb"}]
  set_routing_layers -signal [join $signal_range -] -clock [join $clock_range -]
  if {$used} {
    set trunk [clock_trunk_nets [ord::get_db_block] $ports]
    hold_clock_trunk $trunk
  }
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -output_maze $build_dir/5_2_maze.log -drc_report_iter_step 5 -verbose 1
  if {$used} {
    release_clock_trunk $trunk
    set left [trunk_violations $build_dir/reports/5_2_route_drc.rpt]
    if {$left} {
      # The router could not move the held trunk: it may now.
      puts "trunk route: $left violations left with the trunk held; routed again with the trunk free"
      detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
    }
  }
  return $used
}
