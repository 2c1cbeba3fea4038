# Second routing pass of the top's timing ECO
#
# The ECO's router repairs around the changed nets only, and on route-8 it stopped
# at 143 markers (M2 shorts and spacing, scattered over the spine) that its last
# five passes did not touch. Where the first pass left any marker, every signal
# wire is destroyed and the top is routed again from the ECO's global route, as the
# routed top was from its own.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_route.tcl]

log_cmd read_db $::env(RESULTS_DIR)/6_1_eco.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

set markers [eco_route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt]
puts "eco reroute: $markers markers after the ECO's router"
if {$markers > 0} {
  remove_fillers
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco reroute: wires of $destroyed signal nets destroyed, routing again from the guides"
  eco_detailed_route $::env(REPORTS_DIR)/eco_reroute_drc.rpt
  set markers [eco_route_markers $::env(REPORTS_DIR)/eco_reroute_drc.rpt]
  puts "eco reroute: $markers markers after routing again"
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
