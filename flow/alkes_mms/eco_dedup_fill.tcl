# Dedup window ECO fill

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_dedup_shared.tcl]

log_cmd read_db $::env(RESULTS_DIR)/6_1_dedup_repair_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
source $::env(DEDUP_SNAPSHOT)

# Put eco-15's fillers back wherever no new or moved cell stands, and fill the rest. Every
# cell is one row high, so a filler can only meet such a cell in its own row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set dropped 0
set channel [open $::env(DEDUP_FILLERS)]
while {[gets $channel line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $row_cells $y]} {
    foreach span [dict get $row_cells $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set filler [odb::dbInst_create $block $master $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr restored
}
close $channel
log_cmd filler_placement -prefix $::env(DEDUP_PREFIX)FILLER_ $::env(FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[is_filler $inst] && [string match $::env(DEDUP_PREFIX)* [$inst getName]]} {
    incr added
  }
}
puts "eco dedup: $restored fillers of eco-15 back in place, $dropped under new cells, $added new fillers"
record_figure fill fillers_kept $restored
record_figure fill fillers_removed $dropped
record_figure fill fillers_added $added
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Write the func constraints as the release's ECO does, for the final report
read_mode func [dict create slow $::env(RESULTS_DIR)/eco_dedup_route.spef fast $::env(RESULTS_DIR)/eco_dedup_route.spef]
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
