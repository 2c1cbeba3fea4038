# Top timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed top
log_cmd read_db $::env(ECO_INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Time the ports as sign-off does, with scan_mode and scan_en held by case analysis
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)

# Load one mode's constraints with the given parasitics. OpenSTA keeps one set of
# constraints, and an input delay with a reference pin can be neither replaced nor
# unset (the SDC's port budgets stop on it), so the timer is cleared and the
# parasitics are read again for every mode.
# Sign-off's extraction holds no wire for a net that the ECO makes, and an old wire
# for a net whose pins it changed or moved: eco-6's repair read +11.1 ps of setup and
# routed to -121.7 ps, eco-5's read met and routed to -1.96 ns. So every net is first
# estimated from the placement, the extraction then replaces the estimate on the nets
# that it holds, and the nets changed since the routed top (changed_nets) are estimated
# again. The repairs estimate each net that they touch in turn. With estimate 0 the
# parasitics are read alone, for an extraction of the changed top.
proc read_mode {mode spef_files {estimate 1}} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  set estimated 0
  if {$estimate && [info exists ::nets_before]} {
    dict for {name net} [changed_nets 0] {
      est::estimate_parasitic_net [timer_net $net]
      incr estimated
    }
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(ECO_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  puts "eco: $mode constraints loaded, $estimated changed nets estimated"
}

# The timer's net of a dbNet, found by name or else through one of its pins
proc timer_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "" || $found eq "NULL"} {
    foreach iterm [$net getITerms] {
      set found [get_nets -quiet -of_objects [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      break
    }
  }
  if {$found eq "" || $found eq "NULL"} {
    error "eco: net [$net getName] not found in the timer"
  }
  return $found
}

# Nets whose pins changed since the routed top, or whose cells are new, moved or, with
# resized 1, resized. Returns a dict of names and dbNets.
proc changed_nets {resized} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name]} {
      lassign [dict get $::cells_before $name] master x y orient
      if {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]
          && (!$resized || $master eq [[$inst getMaster] getName])} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_terms $net])} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Print worst and total slack of both checks at each corner
proc report_mode {label mode} {
  foreach corner {slow fast} {
    puts [format "eco: %-12s %-8s %-5s setup %8.1f ps (tns %9.1f)  hold %8.1f ps (tns %9.1f)" \
      $label $mode $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts [format "eco: %-12s %-8s endpoints failing setup %d, hold %d" $label $mode \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Return the worst hold slack through the given pins
proc worst_hold {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# Build the power grid again from the grid script, which may have changed since the
# floorplan. Only M8 and M9 and their vias may differ, since the signal wires were routed
# around the layers below: stop if any of those changed.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni {M8 M9} && !([$box isVia] && $layer eq "M7")} {
          lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $shapes]
}
set grid_before [grid_shapes $block]
pdngen -ripup
source $::env(PDN_TCL)
pdngen
if {[grid_shapes $block] ne $grid_before} {
  error "eco: the grid script changed the power grid below M8"
}
puts "eco: power grid rebuilt, [llength $grid_before] shapes below M8 unchanged"

set signoff_spef [dict create slow $::env(ECO_SPEF_DIR)/SS.spef fast $::env(ECO_SPEF_DIR)/FF.spef]
# Margins of the repair over the timer's reading before routing. On eco-3 the repaired
# top read +11.8 ps of setup and +15.0 ps of hold before routing, and -67.6 ps and
# -13.1 ps once routed and extracted (the clock arrivals moved by under 3 ps on the
# registers of the worst paths), so the margins are set from that loss (ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN in flow/eco.mk). The column 0 test clock keeps its own 15 ps.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set test_clock_margin 15

# Report the routed top before any change
foreach mode {func shift capture switch} {
  read_mode $mode $signoff_spef
  report_mode before $mode
}

# Remove fillers and keep a record of every cell and net
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_terms $net]
  }
}

# Open the global route for changes
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
log_cmd global_route -start_incremental

# Repair slew and capacitance, which are alike in every mode. Every sign-off mode holds
# scan_en by case analysis, and eco-3 left 24 scan-enable pins of column bank 3 at 320
# to 334 ps of slew (limit 320 ps), so the repair reads the constraints with the test
# pins free, as the flow's own repairs do.
# The repair reads the slew limit with ECO_SLEW_MARGIN percent to spare, in place of
# the flow's SLEW_MARGIN (20): the ECO routes every signal net again (ECO_FULL_ROUTE), and on
# eco-12a an INVx1 that drove head_data[211] over 84 um read 253 ps of slew on route-12
# (inside the flow's 20%) and 350.6 ps once routed again.
set ::env(FLOW_TEST_PINS_FREE) 1
read_mode func $signoff_spef
set flow_slew_margin $::env(SLEW_MARGIN)
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
log_cmd repair_design_helper
set ::env(SLEW_MARGIN) $flow_slew_margin
unset ::env(FLOW_TEST_PINS_FREE)
read_mode func $signoff_spef
report_mode repaired_drv func

# Split the tree's leaf nets whose registers see a slow clock edge. Sign-off holds
# clock slew to 60 ps at TT. Route-8 had 50 register clock pins over it, on leaf nets
# of up to 21 registers and on leaf nets whose registers the tree builder had
# gathered over 200 um (column banks 2 and 3). At SS those pins read 5 to 7% above
# TT, so a leaf net is split when a register reads more than 55 ps at SS. Its
# registers are divided in halves along the longer side of their box, again and
# again, until each part spans at most ECO_CLOCK_SPLIT_SPAN um (width plus height);
# at 0, once, into two halves, as on eco-3.
# The part nearest the leaf buffer stays on it, and every other part gets a copy of
# the leaf buffer, fed from the same net and placed at the part's centre, so that all
# keep the tree's depth. eco-3 split each net in two halves only: a half of
# clknet_leaf_50_core_clk_regs still spread over its registers, and its copy's
# farthest register read 129.4 ps of clock slew at TT.
# ECO_CLOCK_SPLIT_LIMIT sets that limit in ps at SS, and ECO_CLOCK_SPLIT turns the step
# on. It is off: every copy hangs on its leaf's parent net and lengthens it, and on
# route-12 (eco-11) the copies on the nets above the decision unit's held clock gate
# delayed that gate by 38 ps, which took the block's skew at SS to 163.2 ps and made
# 11 setup and 218 hold misses. Without the step (eco-12a) the same route met setup
# and hold in every mode, with 4 register clock pins over 60 ps of clock slew at TT.
set split_limit $::env(ECO_CLOCK_SPLIT_LIMIT)
if {![env_var_equals ECO_CLOCK_SPLIT 1]} {
  set split_limit 1e9
}
set split_span [ord::microns_to_dbu $::env(ECO_CLOCK_SPLIT_SPAN)]
set split_count 0
set copy_count 0

source [file join [file dirname [info script]] clock_leaves.tcl]

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm $sinks {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $split_limit} {
    continue
  }
  set parts [expr {$split_span > 0 ? [split_parts $sinks $split_span] : [list $sinks]}]
  if {[llength $parts] < 2} {
    # the registers lie close together: halve them along the longer side
    lassign [iterm_span $sinks] width height
    set parts [split_parts $sinks [expr {$width + $height - 1}]]
  }
  # the part whose centre lies nearest the leaf buffer stays on it
  lassign [$driver getLocation] driver_x driver_y
  set centres {}
  set nearest 0
  set nearest_distance -1
  foreach part $parts {
    set centre [iterm_centre $part]
    set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [llength $centres]
    }
    lappend centres $centre
  }
  set moved_count 0
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set part [lindex $parts $index]
    set centre [lindex $centres $index]
    incr copy_count
    copy_leaf_buffer $driver $part $centre clock_split_$::env(FLOW_VARIANT)_$copy_count
    incr moved_count [llength $part]
  }
  incr split_count
  puts [format "eco: clock net %s split, %.1f ps at SS, %d of %d registers to %d copies of its buffer" \
    [$net getName] $worst $moved_count [llength $sinks] [expr {[llength $parts] - 1}]]
}
puts "eco: $split_count clock leaf nets split, $copy_count copies of their buffers"

# Balance the block's clock on the routed parasitics (flow/alkes_mms/clock_balance.tcl):
# eco-3 read 600.4 ps of insertion and 123.7 ps of skew at SS, against 595 and 100.
# Run alone on route-9's routed database and sign-off's extraction of it, the step
# took the block's sinks from 508.9 to 632.9 ps to 494.8 to 586.9 ps at SS without
# derates (skew 92.1 ps), with 15 buffers added and 9 taken out or skipped; setup went
# from -106.7 ps to -59.4 ps before repair and hold to -56.0 ps at FF, mostly on scan
# inputs, which the hold repair below mends.
# The window ends at ECO_CLOCK_BALANCE_END: an insertion in ps, or "latest", the latest
# sink as routed, which leaves every late sink where it is and delays the early ones
# only. eco-11b ended it at 587 ps, moved 15 of the decision unit's held_clk leaves
# above their root buffer and delayed the rest of the block to them with 591 buffers
# (533.7 to 625.6 ps). On eco-13 the block read 482.6 to 591.9 ps at SS (make
# clock-report): 1,072 sinks lay below 500 ps (slices 6 and 7, 0 and 1, the ingress,
# distributor and lookup units and column banks 0 and 1), 97 above 580 ps (the
# decision unit's held registers and the lookup unit's request registers, on gated
# branches). On route-18 (sign-off's extraction) the sinks read 462.9 to 629.8 ps: the
# latest were leaves of the ungated registers that the tree's and the global route's
# balancing had delayed by two to four buffers, and whose trunk the detailed router
# laid partly on M2 to M4 (clknet_0_core_clk_regs: 53 ps of wire at SS), and the
# lookup unit's request branch, whose gate takes its clock through five buffers and
# about 330 um of wire from a core root 50 um away. The balancing therefore may take
# out its own earlier buffers as well as the tree builder's, and move a late branch's
# clock gate above the buffer that drives it; the window ends at ECO_CLOCK_BALANCE_END.
if {[env_var_equals ECO_CLOCK_BALANCE 1]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  read_mode func $signoff_spef
  set balance_end $::env(ECO_CLOCK_BALANCE_END)
  if {$balance_end ne "latest"} {
    set balance_end [expr {$balance_end - $::env(ECO_CLOCK_GUARD)}]
  }
  clock_balance::run $balance_end [expr {100.0 - $::env(ECO_CLOCK_GUARD)}] \
    [list read_mode func $signoff_spef] 0 {delaybuf_* clock_balance_*} 1
}
global_connect

# Delay column 0's test clock to the top's tree. In shift and capture, slices 0 and 1
# share scan_clk0 with the top, but their clock reaches the column mux straight from
# the pin while the top's registers sit below the core tree, which is balanced to the
# trunk's func latency. Their sum_* and fp_* outputs then missed hold at the column
# bank by about 230 ps. Buffers in front of the mux's test input delay only the test
# clock, until the slices' outputs meet hold or the column bank's paths into the
# slices would miss it. Capture mode is used, since in shift the held scan_en hides
# the paths into the D pins.
read_mode capture $signoff_spef
set column_mux [$block findInst u_reset_test.u_column_clock_mux_0.u_mux]
if {$column_mux eq "NULL"} {
  error "eco: column 0 clock mux not found"
}
set mux_location [$column_mux getLocation]
set test_input [get_pins u_reset_test.u_column_clock_mux_0.u_mux/B1]
set slice_cells [get_cells {u_slice_0 u_slice_1}]
set slice_outputs [get_pins -of_objects $slice_cells -filter "direction == output"]
set slice_inputs {}
foreach pin [get_pins -of_objects $slice_cells -filter "direction == input"] {
  if {![regexp {/(scan_|clk$)} [get_full_name $pin]]} {
    lappend slice_inputs $pin
  }
}
set delay_count 0
while {1} {
  set out_slack [worst_hold $slice_outputs]
  set in_slack [worst_hold $slice_inputs]
  puts [format "eco: column 0 test clock, %d delay buffers, hold out of the slices %.1f ps, into them %.1f ps" \
    $delay_count $out_slack $in_slack]
  if {$out_slack >= $test_clock_margin || $in_slack < 2 * $test_clock_margin || $delay_count >= 40} {
    break
  }
  incr delay_count
  set test_net [get_nets -of_objects $test_input]
  insert_buffer -net [get_name $test_net] -load_pins $test_input -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {[ord::dbu_to_microns [lindex $mux_location 0]] - 2.0}] \
      [expr {[ord::dbu_to_microns [lindex $mux_location 1]] + 0.27 * $delay_count}]] \
    -buffer_name column_0_test_delay_$::env(FLOW_VARIANT)_$delay_count \
    -net_name column_0_test_delay_$::env(FLOW_VARIANT)_${delay_count}_out
}

# Repair each mode in turn, then check each again, with func last so that the
# last setup repair is made on func. The switch mode, whose paths start only at
# scan_en, comes first and once.
foreach mode {switch capture shift func capture shift func} {
  read_mode $mode $signoff_spef
  report_mode repairing $mode
  if {[worst_slack -max] < $setup_margin} {
    # Buffers stay. Inside the open incremental global route, the removal of a buffer
    # merges the routes of its two nets, and the router stopped there (GRT-0703) on
    # the make signoff run at 25ff468.
    log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
  if {[worst_slack -min] < $hold_margin} {
    # The delay cells serve hold repair only. Left free for slew repair (eco-2), they
    # became repeaters of long wires: an HB1xp67 drove 25 fF at 420 ps of slew.
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    set_dont_use $delay_cells
  }
  report_mode repaired $mode
}

# Legalize new and resized cells only. The global route hook moves new cells out of
# the edge channels under the slices, where a wire could reach the spine only across
# a slice.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place"

# Destroy the wires of every net whose pins changed or moved
set changed_nets [changed_nets 1]
set new_cells [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $new_cells cells added, [dict size $changed_nets] nets to reroute"
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the changed nets globally and time them on the estimate
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
report_mode global_route func

# Repair slew and capacitance again on the global route's estimate of every net. The
# repairs above read sign-off's parasitics, which hold no wire for a net that the ECO
# made, so each new buffer read as driving no wire: on eco-5 the hold repair's HB4xp67
# cells read met, and 3 to 4 ns of slew once routed, with setup at -1.96 ns. The new
# cells are placed and routed globally again (ECO_GR_REPAIR = 1). On route-9 the
# estimate stopped with RSZ-0074 on a net whose global route no longer reached a pin,
# so the step is off until that is mended.
if {[env_var_equals ECO_GR_REPAIR 1]} {
  estimate_parasitics -global_routing
  report_mode estimated func
  log_cmd global_route -start_incremental
  log_cmd repair_design_helper
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  log_cmd detailed_placement
  check_placement -verbose
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_drv.rpt
  estimate_parasitics -global_routing
  report_mode repaired_gr func
}

# Route every signal net again from the global route (ECO_FULL_ROUTE = 1), as the
# second routing pass did on eco-2: the router's repair around the changed nets alone
# left 143 markers there that its last passes did not touch. Otherwise only the
# changed nets are routed.
if {[env_var_equals ECO_FULL_ROUTE 1]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed more signal nets destroyed, every net routed again"
}

# Route in detail (flow/alkes_mms/eco_route.tcl). The database is written as
# 6_1_eco.odb, which the post-route pass (eco_post.tcl) reads.
source [file join [file dirname [info script]] eco_route.tcl]
eco_detailed_route $::env(REPORTS_DIR)/eco_route_drc.rpt
puts "eco: [eco_route_markers $::env(REPORTS_DIR)/eco_route_drc.rpt] router violations left"

# Fill and connect the supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb

# Extract the routed top and report every mode on its own parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
set eco_spef [dict create slow $::env(RESULTS_DIR)/eco.spef fast $::env(RESULTS_DIR)/eco.spef]
foreach mode {switch shift capture func} {
  read_mode $mode $eco_spef 0
  report_mode routed $mode
}
orfs_write_sdc $::env(RESULTS_DIR)/6_1_eco.sdc
