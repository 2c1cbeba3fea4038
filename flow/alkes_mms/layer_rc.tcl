# Wire parasitics of the top

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires from M5 and M6, where the trunk runs. The platform's
# 51 ohm/um would read the 430 um trunk as 430 ps.
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
