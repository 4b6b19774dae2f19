# The clock trunk's detailed route, in a session of its own (see trunk_route.tcl).
# Environment: TRUNK_DB_IN, TRUNK_DB_OUT, TRUNK_PORTS (clock ports), TRUNK_RANGE
# (bottom routing layer, lowest clock layer, top clock layer), TRUNK_MARGIN (window
# round each trunk pin, um), TRUNK_REPORT (violation report).
# The database is written only when the trunk route leaves no violation.
source [file join [file dirname [info script]] .. scripts clock_trunk.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]

read_db $::env(TRUNK_DB_IN)
set block [ord::get_db_block]
set trunk [clock_trunk_nets $block $::env(TRUNK_PORTS)]
lassign $::env(TRUNK_RANGE) bottom lowest top
set range $bottom-$top
set violations [route_clock_trunk $trunk [trunk_lower_layers $bottom $lowest] $range $::env(TRUNK_MARGIN) $::env(TRUNK_REPORT)]
if {$violations != 0} {
  puts "trunk pass: FAIL, the trunk route left $violations violations"
  exit 1
}
write_db $::env(TRUNK_DB_OUT)
puts "trunk pass: [llength $trunk] trunk nets routed on $range, written to $::env(TRUNK_DB_OUT)"
