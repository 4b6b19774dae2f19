# usage: CHECK_DB=file.odb CHECK_MODE=func|shift [CHECK_SDC=file.sdc]
source flow/part/settings.tcl
read_kit_libs $macros
read_db $::env(CHECK_DB)

set failures 0
proc fail {message} {
  puts "  fail: $message"
  incr ::failures
}

# A query that finds nothing is a fault, unless it was asked with -quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      ::fail "in the SDC, QUERY $args matches nothing"
    }
    return $found
  }]
}

# constraints of one mode
set mode $::env(CHECK_MODE)
set sdc_file flow/sdc/wga_part.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc_file $::env(CHECK_SDC) }
read_sdc $sdc_file
set setup_report [file join [file dirname $::env(CHECK_DB)] check_setup_$mode.txt]
check_setup -verbose > $setup_report

# Both modes leave nothing unclocked: the shift mode leaves the scan enable free, so
# every clock gate passes its edge and every scan flop's D and SI inputs are timed.
set channel [open $setup_report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set item [string trim $line]
  if {$item eq ""} continue
  fail "check_setup in mode $mode: $heading $item"
}
close $channel

# legal macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
if {[llength $macro_insts] != 6} {
  fail "[llength $macro_insts] macros, where the partition has 6"
}
foreach inst $macro_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  set symmetric [expr {[$inst getOrient] eq "R0" || ([$inst getOrient] eq "MY" && [[$inst getMaster] getSymmetryY])}]
  if {!$symmetric} {
    fail "$name has orientation [$inst getOrient], which its master does not allow"
  }
  foreach other $macro_insts {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "$name stands on row [$row getName]"
      break
    }
  }
}

# connected supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "ci_check: FAIL in mode $mode ($failures faults)"
  exit 1
}
puts "ci_check: PASS in mode $mode (constraints, [llength $macro_insts] macros, supplies)"
