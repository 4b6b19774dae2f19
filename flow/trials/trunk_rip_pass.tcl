# One pass of the clock trunk rip-up trial (trunk_rip.tcl), in a session of its own.
# Environment:
#   TRUNK_STEP     trunk: route the chosen trunk nets alone; nets: route the nets
#                  that lost their wire, with the trunk held; clean: route the
#                  whole design with nothing held
#   TRUNK_DB_IN, TRUNK_DB_OUT, TRUNK_REPORT (the router's violation report)
#   TRUNK_PORTS    the level's clock ports
#   TRUNK_LAYERS   bottom signal layer, lowest clock layer, top clock layer
#   TRUNK_WINDOW   the largest window round a trunk pin, um
#   TRUNK_LIST     trunk step: where to write the names of the nets that lost their
#                  wire; nets step: where to read them
#   TRUNK_NO_ACCESS trunk step: pins (instance/pin) whose nets are taken out too
#   TRUNK_GAP      trunk step: blockage (um) left between windows of different pins
#   TRUNK_END_ITER trunk step: the router's last iteration (else 24)
# The pass writes its database whatever violations it leaves (the router's report
# counts them); it exits with status 1 when the router stopped, and with 2 when
# no trunk net breaks the rule.
source [file join [file dirname [info script]] trunk_rip.tcl]

read_db $::env(TRUNK_DB_IN)
set block [ord::get_db_block]
lassign $::env(TRUNK_LAYERS) bottom lowest top
set lowest_level [trunk_level $lowest]
set trunk [clock_trunk_nets $block $::env(TRUNK_PORTS)]
set report $::env(TRUNK_REPORT)
file delete -force $report

if {$::env(TRUNK_STEP) eq "trunk"} {
  puts "trunk pass: before, [trunk_summary $block $trunk $lowest_level]"
  set chosen [trunk_faulty_nets $block $trunk $lowest_level]
  if {![llength $chosen]} {
    puts "trunk pass: no trunk net breaks the rule"
    exit 2
  }
  # Each chosen net gets a region: its pins' bounding box with a margin, or for a
  # net that spans more than 20 um, a box round each pin. Every net other than a
  # trunk net that has wire below the lowest clock layer in a region loses it. The
  # other trunk nets keep theirs; each trunk pin has a window, so that the router
  # can reach it if it must move one.
  set regions [trunk_regions $block $chosen]
  set ripped [trunk_window_blockers $block $regions [expr {$lowest_level - 1}] 0.1 $trunk]
  # Pins that a pass before found with no access point under the blockages
  # (DRT-1231) take their nets out too.
  if {[info exists ::env(TRUNK_NO_ACCESS)]} {
    foreach name $::env(TRUNK_NO_ACCESS) {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "trunk pass: no instance for pin $name" }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "trunk pass: no connected pin $name" }
      set net [$iterm getNet]
      if {$net ni $ripped && $net ni $trunk} { lappend ripped $net }
    }
  }
  set gap [expr {[info exists ::env(TRUNK_GAP)] ? $::env(TRUNK_GAP) : 0.0}]
  set windows [trunk_pin_windows $block $trunk $::env(TRUNK_WINDOW) 0.2 $gap]
  puts "trunk pass: [llength $chosen] trunk nets to route again: [join [trunk_names $chosen] {, }]"
  puts "trunk pass: [llength $ripped] other nets have wire below the clock layers in their regions and lose it"
  set channel [open $::env(TRUNK_LIST) w]
  puts $channel [join [trunk_names $ripped] "\n"]
  close $channel
  foreach net [concat $chosen $ripped] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # The nets that lost their wire are kept off this route until the next step:
  # their pins and guides are taken off them and they are made special.
  trunk_hold_nets $ripped

  # Guides on the clock layers over each region, and on every layer up to them
  # at each pin window, for nets whose global route stayed within a few cells and
  # has none there.
  set tech [[ord::get_db] getTech]
  set stack {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= [trunk_level $bottom] && $level <= [trunk_level $top]} {
      lappend stack $layer
    }
  }
  set low_layer [$tech findLayer $lowest]
  set top_layer [$tech findLayer $top]
  foreach net $chosen {
    foreach region [trunk_regions $block [list $net]] {
      set rect [odb::new_Rect {*}$region]
      odb::dbGuide_create $net $low_layer $top_layer $rect 0
      odb::dbGuide_create $net $top_layer $low_layer $rect 0
    }
    foreach window [trunk_pin_windows $block [list $net] $::env(TRUNK_WINDOW)] {
      set rect [odb::new_Rect {*}$window]
      for {set i 0} {$i < [llength $stack] - 1} {incr i} {
        odb::dbGuide_create $net [lindex $stack $i] [lindex $stack [expr {$i + 1}]] $rect 0
      }
    }
  }

  # Blockages on the layers below the lowest clock layer, over the regions less
  # the pin windows, the supply grid's shapes and the macros, so that they meet no
  # fixed shape.
  # The other trunk nets' wire stays clear of the blockages too, by a spacing:
  # blockages that abutted it left thousands of spacing and end-of-line
  # violations that the router could not clear.
  set clearance [trunk_dbu $block 0.1]
  set kept_shapes [dict create]
  foreach net $trunk {
    if {$net in $chosen} continue
    foreach entry [trunk_wire_layer_boxes $net [expr {$lowest_level - 1}]] {
      lassign $entry name box
      dict lappend kept_shapes $name [trunk_grow $box $clearance]
    }
  }
  set blockages {}
  foreach layer [trunk_lower_layers $bottom $lowest] {
    set fixed [concat $windows [trunk_fixed_boxes $block $layer]]
    if {[dict exists $kept_shapes [$layer getName]]} {
      lappend fixed {*}[dict get $kept_shapes [$layer getName]]
    }
    foreach region $regions {
      foreach rect [trunk_complement $region $fixed] {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$rect]
      }
    }
  }
  puts "trunk pass: [llength $regions] regions, [llength $windows] pin windows, [llength $blockages] blockages"

  set_routing_layers -signal $bottom-$top
  set options [list -droute_end_iter 24 -drc_report_iter_step 4]
  if {[info exists ::env(TRUNK_END_ITER)]} { set options [list -droute_end_iter $::env(TRUNK_END_ITER)] }
  set status [catch {detailed_route -output_drc $report -verbose 1 {*}$options} message]
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  trunk_release_nets
  if {$status} {
    puts "trunk pass: FAIL, the router stopped: $message"
    exit 1
  }
  foreach net $chosen {
    if {[$net getWire] eq "NULL"} {
      puts "trunk pass: FAIL, [$net getName] has no wire"
      exit 1
    }
  }
} elseif {$::env(TRUNK_STEP) eq "clean"} {
  # a plain route of the whole design, with nothing held, for what the two
  # steps before left
  set_routing_layers -signal $bottom-$top
  set status [catch {detailed_route -output_drc $report -verbose 1} message]
  if {$status} {
    puts "trunk pass: FAIL, the router stopped: $message"
    exit 1
  }
} else {
  set channel [open $::env(TRUNK_LIST)]
  set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
  set lost [trunk_find_nets $block $names]
  puts "trunk pass: [llength $lost] nets to route with the trunk held"
  trunk_hold_nets $trunk
  set_routing_layers -signal $bottom-$top
  set status [catch {detailed_route -output_drc $report -verbose 1} message]
  trunk_release_nets
  if {$status} {
    puts "trunk pass: FAIL, the router stopped: $message"
    exit 1
  }
  foreach net $lost {
    if {[$net getWire] eq "NULL"} {
      puts "trunk pass: FAIL, [$net getName] has no wire"
      exit 1
    }
  }
}

set violations [trunk_violations $report]
puts "trunk pass: $::env(TRUNK_STEP) step left $violations violations"
puts "trunk pass: after, [trunk_summary $block $trunk $lowest_level]"
write_db $::env(TRUNK_DB_OUT)
puts "trunk pass: written to $::env(TRUNK_DB_OUT)"
