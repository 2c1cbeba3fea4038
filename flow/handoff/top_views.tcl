# Top views for chip integration

set corner $::env(VIEW_CORNER)
set results $::env(TOP_RESULTS)
set views $::env(HANDOFF_TOP)

# read this corner's libraries alone, so the model holds no other corner's delays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef

# time the functional mode, without port drivers, which the model would count into every arc
set ::env(SIGNOFF_MODE) func
set ::env(HANDOFF_NO_DRIVERS) 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/alkes_mms.lef
}
write_timing_model -library_name alkes_mms_$corner $views/alkes_mms_$corner.lib
puts "Wrote the $corner view of alkes_mms to $views"
