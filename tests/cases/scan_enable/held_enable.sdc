# Slice constraints with scan_en held at 0 in every mode

source [file join [file dirname [info script]] .. .. .. constraints alkes_slice.sdc]

# Hold the enable, so that no path starts at it
set_case_analysis 0 [get_ports scan_en]
