# Repair of clock trunk wire below the clock layers by local rip-up, on a routed
# database
#
# A trial, not part of the flow: no stage sources it (runner:
# flow/trials/trunk_rip_run.tcl). At both levels its trunk step moved most faulty
# trunk nets up, but left violations that the router could not clear, and the
# route of the nets it cleared stopped in the tool (DRT-1231); the record is
# runs/trunk_rip_1.rst.
#
# The detailed router takes no layer range for one net. Given the whole signal
# range, it lays trunk wire below the level's lowest clock layer as pin-access jogs
# of 1 to 3 um and as short runs between pins that stand close (project check
# clock_layers). Here, on the routed database:
#
#  1. The trunk nets whose wire below the lowest clock layer breaks the rule of
#     the check clock_layers are chosen (a piece over 1 um on one layer, or more
#     than 1 um a pin in all).
#  2. Each gets a region round its pins. Every non-trunk net with wire below the
#     lowest clock layer in a region loses it and is held out of the next route.
#  3. Trunk step, in a session of its own: blockages cover the layers below the
#     lowest clock layer over the regions, except a window round each trunk pin,
#     the supply grid, the macros and the other trunk nets' wire, and the router
#     routes the chosen trunk nets alone.
#  4. Nets step, in a session of its own: the trunk is held as fixed special shapes
#     with its pins taken off it, and the router routes the nets of step 2.
#  5. Where violations are left, a plain route of the whole design.
#
# The router reads blockages only when it first reads the design, and drops the
# ordinary wire of a special net, so each step is a session of its own and the
# held nets' wires are detached meanwhile. Held wire inside a blockage, and
# blockages that abut held wire, left thousands of violations (first runs).

source [file join [file dirname [info script]] .. scripts clock_trunk.tcl]
set ::trunk_pass_script [file join [file dirname [file normalize [info script]]] trunk_rip_pass.tcl]

proc trunk_dbu {block um} {
  return [expr {int(round($um * [$block getDbUnitsPerMicron]))}]
}

# routing level of a layer name
proc trunk_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Wire below LOWEST_LEVEL of one net, as the check clock_layers measures it: each
# segment along its centre line. Returns {total longest}.
proc trunk_low_wire {block net lowest_level} {
  set total 0.0
  set longest 0.0
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {0.0 0.0} }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set per_layer [dict create]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} continue
      set layer [odb::dbWirePathShape_layer_get $shape]
      set level [$layer getRoutingLevel]
      if {$level < 1 || $level >= $lowest_level} continue
      set dx [$box getDX]
      set dy [$box getDY]
      set length [expr {double(max($dx, $dy) - min($dx, $dy)) / [$block getDbUnitsPerMicron]}]
      set total [expr {$total + $length}]
      set longest [expr {max($longest, $length)}]
    }
  }
  return [list $total $longest]
}

proc trunk_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# trunk nets that break the rule, with their figures
proc trunk_faulty_nets {block trunk lowest_level {piece_um 1.0} {per_pin_um 1.0}} {
  set faulty {}
  foreach net $trunk {
    lassign [trunk_low_wire $block $net $lowest_level] total longest
    if {$longest > $piece_um || $total > $per_pin_um * [trunk_pin_count $net]} {
      lappend faulty $net
    }
  }
  return $faulty
}

# total trunk wire below the lowest clock layer, and the faulty nets' count
proc trunk_summary {block trunk lowest_level} {
  set total 0.0
  foreach net $trunk {
    set total [expr {$total + [lindex [trunk_low_wire $block $net $lowest_level] 0]}]
  }
  return [format "%.2f um of trunk wire below the clock layers, %d trunk nets break the rule" \
    $total [llength [trunk_faulty_nets $block $trunk $lowest_level]]]
}

# One window a pin: the bounding box of its shapes grown by MARGIN on each side,
# so that a via's enclosure fits, but at most CAP across, centred on the pin.
# With GAP over 0, windows of different pins are then cut back until GAP of
# blockage separates them, where their pins allow: windows of clock gates packed
# side by side joined into open areas of 1 to 2 um, through which the trunk ran
# below the clock layers (top, windows of up to 0.95 um: 32 nets broke the rule).
proc trunk_pin_windows {block nets cap_um {margin_um 0.2} {gap_um 0.0}} {
  set cap [trunk_dbu $block $cap_um]
  set margin [trunk_dbu $block $margin_um]
  set gap [trunk_dbu $block $gap_um]
  set core_margin [trunk_dbu $block 0.05]
  set windows {}
  set cores {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
      set width [expr {min([$box dx] + 2 * $margin, $cap)}]
      set height [expr {min([$box dy] + 2 * $margin, $cap)}]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend windows [list [expr {$cx - $width / 2}] [expr {$cy - $height / 2}] \
        [expr {$cx + $width / 2}] [expr {$cy + $height / 2}]]
      lappend cores [list [expr {max($cx - $width / 2, [$box xMin] - $core_margin)}] \
        [expr {max($cy - $height / 2, [$box yMin] - $core_margin)}] \
        [expr {min($cx + $width / 2, [$box xMax] + $core_margin)}] \
        [expr {min($cy + $height / 2, [$box yMax] + $core_margin)}]]
    }
  }
  if {$gap <= 0} { return $windows }
  set count [llength $windows]
  set apart 0
  set joined 0
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set a [lindex $windows $i]
      set b [lindex $windows $j]
      if {![trunk_overlaps [trunk_grow $a [expr {$gap / 2}]] [trunk_grow $b [expr {$gap / 2}]]]} continue
      set best {}
      foreach axis {0 1} {
        set lo [expr {$axis}]
        set hi [expr {$axis + 2}]
        # the window whose centre comes first on this axis
        if {[lindex $a $lo] + [lindex $a $hi] <= [lindex $b $lo] + [lindex $b $hi]} {
          set first $i; set second $j
        } else {
          set first $j; set second $i
        }
        set f [lindex $windows $first]
        set g [lindex $windows $second]
        set fc [lindex $cores $first]
        set gc [lindex $cores $second]
        if {[lindex $fc $hi] + $gap > [lindex $gc $lo]} continue
        set cut [expr {[lindex $f $hi] + $gap - [lindex $g $lo]}]
        if {![llength $best] || $cut < [lindex $best 0]} {
          set best [list $cut $axis $first $second]
        }
      }
      if {![llength $best]} { incr joined; continue }
      lassign $best cut axis first second
      set lo $axis
      set hi [expr {$axis + 2}]
      set f [lindex $windows $first]
      set g [lindex $windows $second]
      set fc [lindex $cores $first]
      set gc [lindex $cores $second]
      # the boundary midway, held off each pin's core
      set middle [expr {([lindex $f $hi] + [lindex $g $lo]) / 2}]
      set middle [expr {max($middle, [lindex $fc $hi] + $gap / 2)}]
      set middle [expr {min($middle, [lindex $gc $lo] - $gap / 2)}]
      lset windows $first $hi [expr {min([lindex $f $hi], $middle - $gap / 2)}]
      lset windows $second $lo [expr {max([lindex $g $lo], $middle + $gap / 2)}]
      incr apart
    }
  }
  puts "trunk pass: $apart pairs of pin windows cut apart, $joined pairs whose pins stand too close"
  return $windows
}

proc trunk_overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc trunk_grow {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}

# the boxes of a net's wire on routing levels up to TOP_LEVEL (vias by their
# bounding box on either layer)
proc trunk_wire_boxes {net top_level} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {$layer eq "NULL"} continue
      set level [$layer getRoutingLevel]
      if {$level == 0} {
        # a cut layer: the via joins the layers below and above it
        set below [$layer getLowerLayer]
        set level [expr {$below eq "NULL" ? 0 : [$below getRoutingLevel]}]
      }
      if {$level < 1 || $level > $top_level} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# {layer box} of each piece of a net's wire on routing levels up to TOP_LEVEL; a
# via gives its bounding box on the routing layers above and below its cut
proc trunk_wire_layer_boxes {net top_level} {
  set entries {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      set layer [odb::dbWirePathShape_layer_get $shape]
      if {$layer eq "NULL"} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] == 0} {
        foreach side [list [$layer getLowerLayer] [$layer getUpperLayer]] {
          if {$side ne "NULL" && [$side getRoutingLevel] >= 1 && [$side getRoutingLevel] <= $top_level} {
            lappend entries [list [$side getName] $rect]
          }
        }
      } elseif {[$layer getRoutingLevel] <= $top_level} {
        lappend entries [list [$layer getName] $rect]
      }
    }
  }
  return $entries
}

# Nets whose wire up to TOP_LEVEL crosses a window grown by CLEARANCE, other than
# SKIP. The windows are sorted into 5 um bins for the search.
proc trunk_window_blockers {block windows top_level clearance_um skip} {
  set clearance [trunk_dbu $block $clearance_um]
  set bin [trunk_dbu $block 5.0]
  set bins [dict create]
  foreach window $windows {
    set window [trunk_grow $window $clearance]
    lassign $window x1 y1 x2 y2
    for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin} {incr ix} {
      for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin} {incr iy} {
        dict lappend bins $ix,$iy $window
      }
    }
  }
  set blockers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $skip} continue
    set hit 0
    foreach box [trunk_wire_boxes $net $top_level] {
      lassign $box x1 y1 x2 y2
      for {set ix [expr {$x1 / $bin}]} {$ix <= $x2 / $bin && !$hit} {incr ix} {
        for {set iy [expr {$y1 / $bin}]} {$iy <= $y2 / $bin && !$hit} {incr iy} {
          if {![dict exists $bins $ix,$iy]} continue
          foreach window [dict get $bins $ix,$iy] {
            if {[trunk_overlaps $box $window]} { set hit 1; break }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} { lappend blockers $net }
  }
  return $blockers
}

# A region a chosen net: its pins' bounding box grown by MARGIN, or, where that
# box is over SPAN um on a side, a box of PIN_REACH round each pin.
proc trunk_regions {block nets {margin_um 0.5} {span_um 20.0} {pin_reach_um 2.0}} {
  set margin [trunk_dbu $block $margin_um]
  set span [trunk_dbu $block $span_um]
  set reach [trunk_dbu $block $pin_reach_um]
  set die [$block getDieArea]
  set regions {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    if {$x2 - $x1 <= $span && $y2 - $y1 <= $span} {
      set boxes [list [trunk_grow [list $x1 $y1 $x2 $y2] $margin]]
    } else {
      set boxes [lmap box $boxes { trunk_grow $box $reach }]
    }
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      lappend regions [list [expr {max($bx1, [$die xMin])}] [expr {max($by1, [$die yMin])}] \
        [expr {min($bx2, [$die xMax])}] [expr {min($by2, [$die yMax])}]]
    }
  }
  return $regions
}

# the routing layers from BOTTOM up to the one below LOWEST
proc trunk_lower_layers {bottom lowest} {
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= [trunk_level $bottom] && $level < [trunk_level $lowest]} {
      lappend layers $layer
    }
  }
  return $layers
}

# Fixed shapes on LAYER that a blockage must not meet: the special nets' wires and
# vias, and every macro's outline.
proc trunk_fixed_boxes {block layer} {
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {$via eq "NULL" || ([$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer)} continue
        } elseif {[$sbox getTechLayer] ne $layer} {
          continue
        }
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the rectangles that cover AREA less the union of BOXES, in horizontal bands
proc trunk_complement {area boxes} {
  lassign $area ax1 ay1 ax2 ay2
  set inside {}
  foreach box $boxes {
    if {[trunk_overlaps $box $area]} { lappend inside $box }
  }
  set ys [list $ay1 $ay2]
  foreach box $inside {
    lappend ys [expr {max($ay1, min($ay2, [lindex $box 1]))}] [expr {max($ay1, min($ay2, [lindex $box 3]))}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y1 [lindex $ys $i]
    set y2 [lindex $ys [expr {$i + 1}]]
    set spans {}
    foreach box $inside {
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

# Holding a net: its ordinary wire is copied into fixed special shapes of the same
# net and detached, its guides are kept aside, and its pins are taken off it.
proc trunk_hold_nets {nets} {
  global trunk_held
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    set entry [dict create wire NULL guides {} pins {}]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set box [odb::dbWirePathShape_shape_get $shape]
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          }
        }
      }
      $wire detach
      dict set entry wire $wire
    }
    set kept {}
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set entry guides $kept
    $net clearGuides
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    dict set entry pins $pins
    $net setSpecial
    dict set trunk_held $net $entry
  }
}

proc trunk_release_nets {} {
  global trunk_held
  dict for {net entry} $trunk_held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm [dict get $entry pins] { $iterm connect $net }
    set wire [dict get $entry wire]
    if {$wire ne "NULL"} {
      if {[$net getWire] ne "NULL"} { error "trunk repair: the router gave held net [$net getName] a wire" }
      $wire attach $net
    }
    foreach kept [dict get $entry guides] {
      lassign $kept layer via_layer box congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      if {$to_term} { $guide setIsConnectedToTerm 1 }
      if {$jumper} { $guide setIsJumper 1 }
    }
  }
  set trunk_held [dict create]
}

# violations listed in a report of detailed_route -output_drc
proc trunk_violations {report} {
  if {![file exists $report]} { error "trunk repair: no violation report $report" }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $channel
  return $count
}

proc trunk_names {nets} {
  return [lmap net $nets { $net getName }]
}

proc trunk_find_nets {block names} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trunk repair: no net $name" }
    lappend nets $net
  }
  return $nets
}

# Runs the repair's passes on DB_IN in sessions of their own, up to ROUNDS rounds,
# and writes DB_OUT: the last database that a round left without a violation. A
# round is the trunk step, the nets step, and where violations are left, a plain
# route of the whole design.
#   WORK    a folder for the passes' databases, lists, reports and logs
#   LAYERS  bottom signal layer, lowest clock layer, top clock layer
#   WINDOW  the largest window round a trunk pin, um
proc repair_clock_trunk {db_in db_out work ports layers window rounds} {
  file mkdir $work
  set current $db_in
  for {set round 1} {$round <= $rounds} {incr round} {
    set input $current
    set finished 0
    set violations 0
    foreach step {trunk nets clean} {
      if {$step eq "clean" && !$violations} break
      set output $work/${round}_$step.odb
      set report $work/${round}_${step}_drc.rpt
      file delete -force $output
      set ::env(TRUNK_STEP) $step
      set ::env(TRUNK_DB_IN) $input
      set ::env(TRUNK_DB_OUT) $output
      set ::env(TRUNK_REPORT) $report
      set ::env(TRUNK_PORTS) $ports
      set ::env(TRUNK_LAYERS) $layers
      set ::env(TRUNK_WINDOW) $window
      set ::env(TRUNK_LIST) $work/${round}_lost.txt
      set log $work/${round}_$step.log
      # The router may stop with DRT-1231 at a pin of a net that it had to move,
      # whose access points all lie under the blockages; the trunk step then runs
      # again with that net taken out as well.
      set no_access {}
      for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set ::env(TRUNK_NO_ACCESS) $no_access
        set status 0
        if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] -log $log \
                      $::trunk_pass_script > $work/${round}_$step.out 2>@1} message options]} {
          set code [dict get $options -errorcode]
          set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
        }
        puts [exec sh -c "grep -E '^trunk pass:' $log || true"]
        if {$status != 1 || $step ne "trunk"} break
        set channel [open $log]
        set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $found]} break
        foreach {line pin} $found {
          if {$pin ni $no_access} { lappend no_access $pin }
        }
        puts "trunk repair: round $round, pins without access point: [join $no_access {, }]; the trunk step runs again"
      }
      unset ::env(TRUNK_NO_ACCESS)
      if {$status == 2} {
        puts "trunk repair: round $round, no trunk net breaks the rule"
        set finished 1
        break
      }
      if {$status != 0 || ![file exists $output]} {
        puts "trunk repair: round $round, the $step step failed (status $status, log $log); the database before the round stands"
        set finished 1
        break
      }
      set violations [trunk_violations $report]
      set input $output
    }
    if {$finished} break
    if {$violations} {
      puts "trunk repair: round $round left $violations violations; the database before the round stands"
      break
    }
    set current $input
  }
  file copy -force $current $db_out
  puts "trunk repair: $db_out written from $current"
}
