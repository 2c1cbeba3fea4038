# Mode constraints for chip integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# Resolve the mode's constraints on the final netlist and write them out plain. The
# ports keep the drivers and loads that the block was timed with. The flow's setting
# that leaves the test controls free is cleared, so each mode holds them at its values.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "Wrote the $::env(HANDOFF_MODE) constraints of [[ord::get_db_block] getName] to $::env(HANDOFF_OUT)"
