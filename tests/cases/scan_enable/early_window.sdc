# Top constraints with the scan_en window opening 5.0 ns after scan_clk0, 2.5 ns before
# the rising edge of scan_clk3

source [file join [file dirname [info script]] .. .. .. constraints alkes_mms.sdc]

# Let scan_en change before column 3 has taken its last edge, which no branch of the
# enable to column 3 is long enough to hold against
if {$mode eq "switch"} {
  set_input_delay {*}[at_mean_arrival scan_clk0] -min 5000 [get_ports scan_en]
}
