# Dedup window ECO figures on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_dedup_shared.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

log_cmd read_db $::env(DEDUP_TIMING_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set step $::env(DEDUP_TIMING_STEP)

# Count cells and rerouted nets against eco-15, and the router's markers
source $::env(DEDUP_SNAPSHOT)
report_cells $step $start_cells
set rerouted [rerouted_nets $start_wires]
record_figure $step nets_rerouted [llength $rerouted]
if {[info exists ::env(DEDUP_TIMING_DRC)] && $::env(DEDUP_TIMING_DRC) ne ""} {
  set markers [eco_route_markers $::env(DEDUP_TIMING_DRC)]
  record_figure $step router_violations $markers
} else {
  set markers "not counted"
}
puts "eco dedup: $step      [llength $rerouted] nets rerouted against eco-15, router violations $markers"

# Extract in a session of its own, which never writes the database: extract_parasitics
# puts every wire in order and drops the router's patches, so a database written after
# it loses them (flow/alkes_mms/eco_post.tcl)
set spef $::env(DEDUP_TIMING_SPEF)
if {[env_var_equals DEDUP_TIMING_EXTRACT 1]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} elseif {![file readable $spef]} {
  error "eco dedup: no parasitics $spef"
}

# Report every mode at both corners on them
report_modes $step [dict create slow $spef fast $spef]
