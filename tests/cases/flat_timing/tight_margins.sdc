# Slice constraints with margins that no path meets

source [file join [file dirname [info script]] .. .. .. constraints alkes_slice.sdc]

# Raise both margins past every path of the slice
set_clock_uncertainty -setup 900 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]
