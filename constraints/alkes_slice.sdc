# Match slice constraints

# Units are ps and fF, as in the ASAP7 Liberty.

set slice_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set slice_mode $::env(SIGNOFF_MODE)
}

# mode settings
switch -- $slice_mode {
  func {
    set slice_period 1000
    set setup_uncertainty 30
    set scan_enable 0
  }
  shift {
    set slice_period 10000
    set setup_uncertainty 300
    set scan_enable 1
  }
  capture {
    set slice_period 10000
    set setup_uncertainty 300
    set scan_enable 0
  }
  switch {
    set slice_period 10000
    set setup_uncertainty 300
    set scan_enable free
  }
  default {
    error "alkes_slice.sdc: unknown mode $slice_mode"
  }
}

# core clock
create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views have a typical corner only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Hold scan_en for the mode, since the slice has no scan_mode pin and each mode fixes the
# enable. The switch mode leaves it free to time its paths.
if {$scan_enable ne "free"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# port drivers and loads
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]

# The spine drives every slice input through a repeater of the top's own timing
# repair. BUFx2 is the weakest one that repair uses, so it gives the slowest input edge.
# The timing views for the top are written without drivers, because the timing model would
# count a driver's delay into every arc and the top's own drivers are timed there.
if {![info exists ::env(SLICE_VIEW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

  # The top's clock tree ends on an SLVT repeater at each slice clock pin.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_SL -pin Y [get_ports clk]
}

# Each output drives one spine register (0.6 fF) over about 20 um of M3 or M5 (3.4 fF).
set_load 4 $data_outputs

# Every slice port is registered at the boundary here and in the spine, so the wire across
# the spine takes 70% of the cycle outside and the slice keeps 30% for its port paths.
set outside_delay [expr {0.7 * $slice_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max $outside_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# distributor link
set dist_inputs [get_ports {dist_valid dist_data[*] dist_last}]
set dist_outputs [get_ports {dist_credit dist_ready}]
set_input_delay {*}$outside -max $outside_delay $dist_inputs
set_input_delay {*}$outside -min 0 $dist_inputs
set_output_delay {*}$outside -max $outside_delay $dist_outputs
set_output_delay {*}$outside -min 0 $dist_outputs

# block summary
set summary_outputs [get_ports {sum_valid sum_fp[*] sum_match[*] sum_cover[*] sum_drops[*] sum_skips[*]}]
set_input_delay {*}$outside -max $outside_delay [get_ports sum_free]
set_input_delay {*}$outside -min 0 [get_ports sum_free]
set_output_delay {*}$outside -max $outside_delay $summary_outputs
set_output_delay {*}$outside -min 0 $summary_outputs

# fingerprint lookup and insert
set lookup_inputs [get_ports {fp_valid fp_insert fp_key[*] fp_serial[*]}]
set lookup_outputs [get_ports {fp_done fp_hit fp_age[*]}]
set_input_delay {*}$outside -max $outside_delay $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max $outside_delay $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
if {$slice_mode eq "switch"} {
  set scan_inputs [get_ports {scan_in[*]}]
}
set_input_delay {*}$outside -max $outside_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The top changes scan_en from 7.5 to 8.0 ns after the mean arrival of column 0's clock,
# and its own tree takes up to 0.5 ns to the slices of column 0, which leaves them about
# 1.1 ns for theirs. It reaches a slice of column 3 at least 100 ps after that column's
# mean clock arrival.
if {$slice_mode eq "switch"} {
  set_input_delay {*}$outside -max [expr {0.85 * $slice_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 100 [get_ports scan_en]
}
