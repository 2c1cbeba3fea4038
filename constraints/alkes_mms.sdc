# Alkes-MMS top constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture switch}} {
  error "unknown mode $mode"
}

set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tlast in_tid[*]}]
set ingress_outputs [get_ports in_tready]
set egress_inputs [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_decision[*]}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Hold scan_mode and scan_en at the mode's values, where an enable value of "free" leaves
# scan_en to be timed. The flow sets FLOW_TEST_PINS_FREE to leave them free instead, so
# that repair buffers their nets, which reach every clock gate, and then times nothing
# from them.
proc hold_test_controls {mode_value enable_value} {
  if {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)} {
    set_false_path -from [get_ports scan_mode]
    if {$enable_value ne "free"} {
      set_false_path -from [get_ports scan_en]
    }
  } else {
    set_case_analysis $mode_value [get_ports scan_mode]
    if {$enable_value ne "free"} {
      set_case_analysis $enable_value [get_ports scan_en]
    }
  }
}

# Return the chain ports of a scan phase. Column c holds slices 2c and 2c+1 with chains
# 16c to 16c+15, and the top's chains 64 to 72 run on phase 0.
proc chain_ports {direction phase} {
  set names {}
  set chains [list [expr {16 * $phase}] [expr {16 * $phase + 15}]]
  for {set chain [lindex $chains 0]} {$chain <= [lindex $chains 1]} {incr chain} {
    lappend names "scan_${direction}\[$chain\]"
  }
  if {$phase == 0} {
    for {set chain 64} {$chain < 73} {incr chain} {
      lappend names "scan_${direction}\[$chain\]"
    }
  }
  return [get_ports $names]
}

# Return the eight chain ports of slice s, chains 8s to 8s+7.
proc slice_chain_ports {direction slice} {
  set names {}
  for {set chain [expr {8 * $slice}]} {$chain < 8 * $slice + 8} {incr chain} {
    lappend names "scan_${direction}\[$chain\]"
  }
  return [get_ports $names]
}

if {$mode eq "func"} {

  # core clock
  create_clock -name clk -period 1000 [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  # APB clock
  create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
  set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
  set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

  # Select the functional clocks and hold the chains still
  hold_test_controls 0 0

} else {

  # four test clocks, 2.5 ns apart, one per column
  for {set phase 0} {$phase < 4} {incr phase} {
    set rise [expr {2500 * $phase}]
    create_clock -name scan_clk$phase -period 10000 -waveform [list $rise [expr {$rise + 5000}]] \
      [get_ports scan_clk$phase]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk$phase]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk$phase]
  }

  # Select the test clocks, shifting only in shift mode. In switch mode scan_en is free,
  # so that its paths to every scan flop, clock gate and SRAM enable are timed.
  set enable_value [dict get {shift 1 capture 0 switch free} $mode]
  hold_test_controls 1 $enable_value

}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate SRAMs that have only a typical view by 10%. The top holds none of its own,
# so this applies only when the slices are read flat.
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# drivers and loads of the neighbours. The hand-off timing views are written without
# drivers, because the timing model would count a driver's delay into every arc.
if {![info exists ::env(HANDOFF_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

if {$mode eq "func"} {

  # ingress, west edge
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min 0 $ingress_inputs
  set_input_delay {*}$outside -max 400 $ingress_inputs
  set_output_delay {*}$outside -min 0 $ingress_outputs
  set_output_delay {*}$outside -max 400 $ingress_outputs

  # egress, east edge
  set_input_delay {*}$outside -min 0 $egress_inputs
  set_input_delay {*}$outside -max 450 $egress_inputs
  set_output_delay {*}$outside -min 0 $egress_outputs
  set_output_delay {*}$outside -max 450 $egress_outputs

  # APB
  set outside [at_mean_arrival apb_pclk]
  set_input_delay {*}$outside -min 0 $apb_inputs
  set_input_delay {*}$outside -max 4000 $apb_inputs
  set_output_delay {*}$outside -min 0 $apb_outputs
  set_output_delay {*}$outside -max 4000 $apb_outputs

  # test ports, held or unused in func
  set outside [at_mean_arrival clk]
  set test_inputs [get_ports {scan_mode scan_en scan_in[*] scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
  set_input_delay {*}$outside -min 0 $test_inputs
  set_input_delay {*}$outside -max 4000 $test_inputs
  set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
  set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]

  # Ignore the chain ports in func. scan_en is held at 0 here, so every scan flop
  # takes its D input and no data from scan_in is ever captured, and nothing
  # observes scan_out while the chains do not shift. Chains that start on the APB
  # root keep the bound of the clk to apb_pclk crossing below. The flow, with
  # scan_en free, keeps the hold checks, so that the chain ports get the hold
  # repair that shift needs.
  if {[info exists ::env(FLOW_TEST_PINS_FREE)] && $::env(FLOW_TEST_PINS_FREE)} {
    set_false_path -setup -from [get_ports scan_in[*]] -to [get_clocks clk]
    set_false_path -setup -to [get_ports scan_out[*]]
  } else {
    set_false_path -from [get_ports scan_in[*]] -to [get_clocks clk]
    set_false_path -to [get_ports scan_out[*]]
  }

  # Bound the APB request and acknowledge crossings, both ways. The toggles pass
  # two-flop synchronizers and the data beside them is held stable until the
  # toggle has crossed, so the data must arrive within one period of the
  # receiving clock. Hold does not apply between the unrelated clocks.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

  # Bound the held access (hold_address, hold_write, hold_wdata, hold_strobe) by two
  # core periods. The APB side loads these registers only while capture is true, which
  # excludes the cycle in which raise is true and every cycle in which request is high,
  # and raise needs captured, so the registers settle at least one APB period (10 ns)
  # before request rises and stay unchanged until the acknowledge has returned. The core
  # acts on them only in the cycle after request_sync rises, and request_sync is request
  # after two core flops, so the capturing edge comes at least two core periods after
  # request has risen. The held access therefore has 12 ns. Bound by one core period,
  # the read multiplexer into response_data and the ingress unit's serial registers
  # missed it by up to 103.8 ps on eco-6. The bound is set once the tree is built: the
  # scan swap after the floorplan creates every flop anew, which left the exception's
  # cells empty in the floorplan's written constraints.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_delay 2000 -ignore_clock_latency -from [get_cells u_apb.hold_*] -to [get_clocks clk]
  }

  # resets
  set core_reset_clock clk
  set apb_reset_clock apb_pclk

} else {

  # Time the core, APB and edge ports against scan_clk0, which clocks the top in test
  set outside [at_mean_arrival scan_clk0]
  # clk and apb_pclk stand deselected behind the test clock muxes and time nothing
  set edge_inputs [get_ports {in_tvalid in_tdata[*] in_tlast in_tid[*] out_ready
    apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
    scan_mode}]
  if {$mode ne "switch"} {
    lappend edge_inputs {*}[get_ports scan_en]
  }
  set edge_outputs [get_ports {in_tready out_valid out_decision[*] apb_prdata[*] apb_pready
    apb_pslverr}]
  set_input_delay {*}$outside -min 0 $edge_inputs
  set_input_delay {*}$outside -max 4000 $edge_inputs
  set_output_delay {*}$outside -min 0 $edge_outputs
  set_output_delay {*}$outside -max 4000 $edge_outputs

  # Time each column's chains against its own phase, from the mean arrival at its
  # registers. Phases 1 to 3 clock no register of the top, only the slices of their
  # column. Where the slice is read as a macro (its Liberty view), those registers lie
  # inside it and the mean would fall back to the ideal edge, about 400 ps ahead of the
  # slices' clock pins. Their chain ports then count from the clock pin of the slice
  # that holds the chain (chain 8s+k in slice s), since the slice's own insertion lies
  # inside its Liberty arcs (scan_in hold 34 ps at SS). Read flat, the mean is measured.
  set slice_is_macro [expr {[llength [get_lib_cells -quiet */alkes_slice]] > 0}]
  for {set phase 0} {$phase < 4} {incr phase} {
    if {$phase == 0 || !$slice_is_macro} {
      set outside [at_mean_arrival scan_clk$phase]
      set_input_delay {*}$outside -min 0 [chain_ports in $phase]
      set_input_delay {*}$outside -max 4000 [chain_ports in $phase]
      set_output_delay {*}$outside -min 0 [chain_ports out $phase]
      set_output_delay {*}$outside -max 4000 [chain_ports out $phase]
      continue
    }
    foreach slice [list [expr {2 * $phase}] [expr {2 * $phase + 1}]] {
      set outside [list -clock scan_clk$phase]
      if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend outside -reference_pin [get_pins u_slice_$slice/clk]
      }
      set ins [slice_chain_ports in $slice]
      set outs [slice_chain_ports out $slice]
      set_input_delay {*}$outside -min 0 $ins
      set_input_delay {*}$outside -max 4000 $ins
      set_output_delay {*}$outside -min 0 $outs
      set_output_delay {*}$outside -max 4000 $outs
    }
  }

  # Let scan_en change from 7.5 to 8.0 ns after the rising edge of scan_clk0, counted from
  # the mean arrival at the registers as every port budget is: within 0.5 ns after
  # scan_clk3's edge. Column 0 takes the new value on its next edge, 2.5 ns after
  # scan_clk3's, and columns 1 to 3 on theirs, one tester cycle after the scan_clk0 edge
  # that the window counts from. The window's start keeps hold in column 3 and its end
  # leaves column 0 about 1.6 ns for the enable's tree at both levels.
  if {$mode eq "switch"} {
    set outside [at_mean_arrival scan_clk0]
    set_input_delay {*}$outside -min 7500 [get_ports scan_en]
    set_input_delay {*}$outside -max 8000 [get_ports scan_en]
    # Columns 1 to 3 capture scan_en on their second edge after the scan_clk0 edge that
    # launches it: the window lies after scan_clk1, scan_clk2 and scan_clk3 have risen in
    # that tester cycle (2.5, 5.0 and 7.5 ns), so their first edges are the last of the
    # old value and their hold checks stay on those edges.
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
  }

  # resets
  set core_reset_clock scan_clk0
  set apb_reset_clock scan_clk0

}

# Bound the asynchronous resets to their first synchronizer stage. Each pin enters
# a two-flop synchronizer as data, so only the wire to the first stage is limited,
# to one period of the fastest clock, and hold does not apply.
set_input_delay -clock $core_reset_clock 0 [get_ports rst_n]
set_input_delay -clock $apb_reset_clock 0 [get_ports apb_presetn]
set_max_delay 1000 -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
