# Self-test of trunk_wire_type (flow/scripts/trunk_ahead.tcl), part of the
# clock trunk route: a synthetic wire (three paths, a junction, a via, extended ends, patches)
# is encoded as FIXED and back as ROUTED and must come out the same, word for
# word; a copy of the procedure that drops the point extensions must fail its
# shape check, and one that drops the patches its check of the raw words. Run from the
# repository's root: openroad -no_init -exit flow/scripts/trunk_ahead_selftest.tcl
source flow/scripts/kit.tcl
source flow/scripts/clock_trunk.tcl
source flow/scripts/trunk_ahead.tcl
read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip selftest]
$block setDieArea [odb::Rect "0 0 100000 100000"]
set via NULL
foreach v [$tech getVias] {
  if {[[$v getBottomLayer] getName] eq "M2" && [[$v getTopLayer] getName] eq "M3"} { set via $v; break }
}
if {$via eq "NULL"} { error "selftest: no M2-M3 via in the technology" }

proc selftest_net {block name via} {
  set tech [[ord::get_db] getTech]
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint 1000 1000
  $encoder addRect -40 -30 40 30
  set junction [$encoder addPoint 5000 1000]
  $encoder addTechVia $via
  $encoder addPoint 5000 9000
  $encoder newPath $junction ROUTED
  $encoder addPoint 5000 1000 0
  $encoder addPoint 9000 1000 20
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint 20000 20000
  $encoder addRect -18 -90 18 90
  $encoder end
  return $net
}

# the wire's operations with their wire types
proc selftest_ops {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set entry [list $op [$decoder getWireType]]
    if {$op == $odb::dbWireDecoder_POINT} { lappend entry {*}[$decoder getPoint] }
    if {$op == $odb::dbWireDecoder_POINT_EXT} { lappend entry {*}[$decoder getPoint_ext] }
    if {$op == $odb::dbWireDecoder_JUNCTION} { lappend entry [$decoder getJunctionValue] }
    lappend ops $entry
  }
  return $ops
}

set net [selftest_net $block good $via]
set before [selftest_ops $net]
set raw_before [trunk_wire_raw [$net getWire]]
set rects [trunk_wire_rects [$net getWire]]
if {$rects ne {{-40 -30 40 30} {-18 -90 18 90}}} { error "selftest: the patches read back as $rects" }
trunk_wire_type $net FIXED
set fixed [selftest_ops $net]
trunk_wire_type $net ROUTED
set after [selftest_ops $net]
if {$after ne $before} { error "selftest: the round trip changed the wire" }
if {[trunk_wire_raw [$net getWire]] ne $raw_before} { error "selftest: the round trip changed the raw words" }
if {[lsearch -exact -index 0 $before 8] < 0} { error "selftest: the wire has no patch" }
foreach entry $fixed {
  if {[lindex $entry 1] ne "FIXED"} { error "selftest: an operation is not FIXED: $entry" }
}
if {[string map {FIXED ROUTED} $fixed] ne $before} { error "selftest: the FIXED wire differs" }
puts "selftest: round trip PASS ([llength $before] operations)"

# bad input: the replay without point extensions
set body [info body trunk_wire_type]
set bad [string map {{[lrange $entry 2 end]} {[lrange $entry 2 3]}} $body]
if {$bad eq $body} { error "selftest: the bad copy could not be made" }
proc trunk_wire_type_bad {net type} $bad
set net [selftest_net $block bad $via]
if {![catch {trunk_wire_type_bad $net FIXED} message]} {
  error "selftest: the shape check passed a wire without its extensions"
}
puts "selftest: bad copy FAILED as it must: $message"

# bad input: the replay without patches
set bad [string map {{rect { $encoder addRect {*}[lrange $entry 1 4] }} {rect {}}} $body]
if {$bad eq $body} { error "selftest: the second bad copy could not be made" }
proc trunk_wire_type_bad {net type} $bad
set net [selftest_net $block bad2 $via]
if {![catch {trunk_wire_type_bad $net FIXED} message]} {
  error "selftest: the raw check passed a wire without its patches"
}
puts "selftest: bad copy without patches FAILED as it must: $message"
