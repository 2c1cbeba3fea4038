# Slice constraints with scan_en changing 9.9 ns after the mean clock arrival

source [file join [file dirname [info script]] .. .. .. constraints alkes_slice.sdc]

# Leave the enable tree 100 ps, less than any path to an enable pin takes
set_input_delay {*}$outside -max 9900 [get_ports scan_en]
