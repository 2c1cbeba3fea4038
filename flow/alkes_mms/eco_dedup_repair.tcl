# Dedup window ECO repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_dedup_shared.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Read the routed patch and eco-15's record
log_cmd read_db $::env(RESULTS_DIR)/6_1_dedup_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
source $::env(DEDUP_SNAPSHOT)
lassign [snapshot] cells_before nets_before wires_before
set routed_spef [dict create slow $::env(RESULTS_DIR)/eco_dedup_route.spef fast $::env(RESULTS_DIR)/eco_dedup_route.spef]

# Hold every cell and net of eco-15 that the patch left alone (dont_touch), so that
# repair works on the ECO's own nets only: the new cells, and the nets that are new
# or whose wires were routed again
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_wires $name] && [dict get $start_wires $name] eq [wire_signature $net]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco dedup: $held_cells cells and $held_nets nets of eco-15 held, [expr {[llength [$block getNets]] - $held_nets}] nets open to repair"

# Repair slew and capacitance as the release's ECO does (flow/alkes_mms/eco.tcl): with
# the test pins free and ECO_SLEW_MARGIN percent to spare
set ::env(FLOW_TEST_PINS_FREE) 1
read_mode func $routed_spef
set flow_slew_margin $::env(SLEW_MARGIN)
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
log_cmd repair_design_helper
set ::env(SLEW_MARGIN) $flow_slew_margin
unset ::env(FLOW_TEST_PINS_FREE)

# Repair each mode in turn with the release ECO's margins, func last, then each again
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
foreach mode {capture shift func capture shift func} {
  read_mode $mode $routed_spef [dict values [changed_nets $cells_before $nets_before]]
  report_mode repairing $mode
  if {[worst_slack -max] < $setup_margin} {
    log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
  if {[worst_slack -min] < $hold_margin} {
    # The delay cells serve hold repair only, as in the release's ECO
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set_dont_use $delay_cells
  }
  report_mode repaired $mode
}

# Release eco-15's cells and nets
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize the repair's new and resized cells, and leave what repair touched to the
# routing session
report_cells repair $cells_before
place_new_cells $cells_before
set changed [changed_nets $cells_before $nets_before]
record_figure repair nets_changed [dict size $changed]
write_open_nets $changed $::env(RESULTS_DIR)/eco_dedup_repair
orfs_write_db $::env(RESULTS_DIR)/6_1_dedup_repair.odb
