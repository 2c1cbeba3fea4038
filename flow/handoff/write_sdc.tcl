# Mode constraints for chip integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)

# resolve the mode's constraints on the final netlist and write them out plain
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "Wrote the $::env(HANDOFF_MODE) constraints to $::env(HANDOFF_OUT)"
