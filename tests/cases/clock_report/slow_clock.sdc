# Slice constraints with a slow clock

source [file join [file dirname [info script]] .. .. .. constraints alkes_slice.sdc]

# Drive the clk port from the weakest inverter, which delays every sink past the slice's limit
set_driving_cell -lib_cell INVxp33_ASAP7_75t_R -pin Y [get_ports clk]

# Load one leaf of the tree with 200 fF, which delays its registers past the skew limit
set leaf [lindex [get_cells clkbuf_leaf_*] 0]
set_load 200 [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
