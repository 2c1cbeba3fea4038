# Slice constraints with every clock gate held closed

source [file join [file dirname [info script]] .. .. .. constraints alkes_slice.sdc]

# Hold each gate's enable at 0, so that no rising clock edge passes it
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
