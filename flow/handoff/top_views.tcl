# Top views for chip integration

set corner $::env(VIEW_CORNER)
set database $::env(HANDOFF_DATABASE)
set views $::env(HANDOFF_TOP)

# Read this corner's libraries alone, so the model holds no other corner's delays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_spef $::env(VIEW_SPEF)
puts "Reading $database with $::env(VIEW_SPEF)"

# Time the functional mode with the test controls held and without port drivers, which
# the model would count into every arc. The flow's setting leaves the test controls free.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(HANDOFF_NO_DRIVERS) 1
read_sdc $::env(TOP_SDC)
if {[llength [get_clocks -quiet {clk apb_pclk}]] != 2} {
  error "$::env(TOP_SDC) gives no clk and apb_pclk in func"
}

file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/alkes_mms.lef
  puts "Wrote the abstract of alkes_mms to $views"
}
write_timing_model -library_name alkes_mms_$corner $views/alkes_mms_$corner.lib
puts "Wrote the $corner view of alkes_mms to $views"
