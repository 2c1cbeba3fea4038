# Top constraints with an outside hold on the APB read data that no path meets

source [file join [file dirname [info script]] .. .. .. constraints alkes_mms.sdc]

# Ask for 500 ps of hold after the mean clock arrival in test
if {$mode ne "func"} {
  set outside [at_mean_arrival scan_clk0]
  set_output_delay {*}$outside -min -500 [get_ports {apb_prdata[*]}]
}
