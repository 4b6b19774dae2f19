# Trial runner of the clock trunk rip-up repair (trunk_rip.tcl) on a routed
# database; no flow stage calls it. Environment: TRIAL_LEVEL (part or top),
# TRIAL_DB_IN (a routed database, such as a build's 5_2_detail_route.odb),
# TRIAL_WORK (a folder of its own), TRIAL_WINDOW (um, the largest window a pin) and
# TRIAL_ROUNDS (and TRIAL_THREADS if not 8; TRUNK_GAP, um, to cut pin windows
# apart). The result is TRIAL_WORK/repaired.odb. Run from the repository
# with its build/grade in place, for example:
#   TRIAL_LEVEL=part TRIAL_DB_IN=build/wga_part/5_2_detail_route.odb \
#   TRIAL_WORK=build/trunk_rip TRIAL_WINDOW=0.8 TRIAL_ROUNDS=2 \
#   openroad -exit -no_init -threads 8 flow/trials/trunk_rip_run.tcl
set level $::env(TRIAL_LEVEL)
source flow/$level/settings.tcl
source flow/trials/trunk_rip.tcl
set ports [dict get {part {clk} top {clk ring_clk}} $level]
# settings.tcl pins 8 threads; a trial beside other runs may take fewer
if {[info exists ::env(TRIAL_THREADS)]} { set_thread_count $::env(TRIAL_THREADS) }
repair_clock_trunk $::env(TRIAL_DB_IN) $::env(TRIAL_WORK)/repaired.odb $::env(TRIAL_WORK) $ports \
  [list [lindex $signal_layers 0] [lindex $clock_layers 0] [lindex $clock_layers end]] \
  $::env(TRIAL_WINDOW) $::env(TRIAL_ROUNDS)
read_db $::env(TRIAL_WORK)/repaired.odb
set trunk [clock_trunk_nets [ord::get_db_block] $ports]
puts "trunk repair: result, [trunk_summary [ord::get_db_block] $trunk [trunk_level [lindex $clock_layers 0]]]"
