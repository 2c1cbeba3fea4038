# Top clock tree hook

source [file join [file dirname [info script]] flow_mode.tcl]

# Read the constraints again now that the tree is built, so that port delays count from
# the mean clock arrival at the registers
set ::clock_tree_built 1
read_flow_mode func
report_clock_skew

# Give each register that the tree builder hung on a branch net, beside the next level's
# buffers, a buffer of its own. In route-7 one register of column bank 3 shared such a
# net, 165 um long, with five leaf buffers and read 151.6 ps of clock slew at TT, against
# 60 ps. Its own buffer also gives it the level that its neighbours have.
set branch_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set location [$inst getLocation]
    incr branch_count
    insert_buffer -net [get_name [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]] \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name clock_branch_buffer_$branch_count -net_name clock_branch_buffer_${branch_count}_out
    puts "clock tree: [$inst getName] on branch net [$net getName] given a buffer of its own"
  }
}
puts "clock tree: $branch_count registers on branch nets given a buffer"

# Bring leaf buffers that stand far from their registers to them (CTS_LEAF_REACH). The
# tree builder can leave a leaf buffer at its branch point: on eco-8, 11 register clock
# pins read up to 72.8 ps of clock slew at TT, against 60 ps, one of them 96 um from its
# leaf buffer. The leaves are moved, not split. Copies of the buffers, fed from the same
# nets, lengthened those nets and made their other leaves about 25 ps later, and the
# balancing below then added 349 to 415 buffers to delay the slices to them (cts-11a to
# cts-11c). The timing ECO can split leaf nets that stay too slow (ECO_CLOCK_SPLIT),
# which is off since eco-11, where its copies delayed a clock gate's branch.
source [file join [file dirname [info script]] clock_leaves.tcl]
# First take out the clock net repair's repeaters that drive registers alone, which the
# leaf placement below would otherwise bring to their registers at the end of a
# stretched leaf net (dissolve_leaf_repeaters in flow/alkes_mms/clock_leaves.tcl).
set repeater_count [dissolve_leaf_repeaters]
puts "clock tree: $repeater_count clock net repeaters that drove registers alone taken out"
set leaf_count [place_clock_leaves $::env(CTS_LEAF_REACH)]
puts "clock tree: $leaf_count leaf buffers brought to their registers"

# Hang a register that still lies beyond that reach of its leaf buffer on the nearest
# leaf buffer of the same tree that lies within it. The tree
# builder hung u_distributor.receiving[4] on a leaf of column bank 0 whose other 17
# registers lie 84 um east of it; on route-12 and eco-12a it read 72 ps of clock slew at
# SS (69.1 ps at TT, against 60 ps), and three registers of another leaf, 64 um from
# their buffer, read 64 ps at SS once the ECO had routed again. Moving a register to a
# leaf buffer below the same gate, mux or port leaves the logic as it was.
# CTS_REHANG_KINDS can add the clock gates, which stand 64 to 139 um from their leaf
# buffers (up to 86.9 ps of slew at SS on their clock pins, which sign-off's clock
# slew does not count); moved so on grt-13b, they made the decision unit's held branch
# 33 ps later than the window at global route and the balancing added 670 buffers,
# against 42 with registers alone (grt-13c).
set rehung_count [rehang_far_sinks $::env(CTS_LEAF_REACH) $::env(CTS_LEAF_FANOUT) $::env(CTS_REHANG_KINDS)]
puts "clock tree: $rehung_count sinks hung on a nearer leaf buffer"
set leaf_count [place_clock_leaves $::env(CTS_LEAF_REACH)]
puts "clock tree: $leaf_count more leaf buffers brought to their registers"

# Split a register leaf whose registers still spread over more than CTS_LEAF_SPAN um
# (width plus height) once no nearer leaf took them: its buffer at their centre drives
# a wire to both ends. On eco-16, clknet_leaf_50_core_clk_regs spread 22 registers of the
# egress queue over 166 x 18 um, and 40 register clock pins read up to 116 ps of clock
# slew at TT against 60 ps. The registers are halved along the longer side until each
# part spans at most the limit; the part nearest the buffer stays on it and each other
# part gets a copy of the buffer, fed from the same net, at its centre. This runs ahead
# of the balancing below, which counts the copies' delay.
set split_span [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]
set split_count 0
dict for {net entry} [clock_leaf_nets] {
  lassign $entry driver sinks kind
  if {$kind ne "registers" || [llength $sinks] < 2} {
    continue
  }
  lassign [iterm_span $sinks] width height
  if {$width + $height <= $split_span} {
    continue
  }
  set parts [split_parts $sinks $split_span]
  lassign [$driver getLocation] driver_x driver_y
  set nearest 0
  set nearest_distance -1
  set centres {}
  foreach part $parts {
    set centre [iterm_centre $part]
    set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest [llength $centres]
    }
    lappend centres $centre
  }
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index != $nearest} {
      incr split_count
      copy_leaf_buffer $driver [lindex $parts $index] [lindex $centres $index] clock_leaf_split_$split_count
    }
  }
  puts [format "clock tree: leaf %s, %d registers over %.1f x %.1f um, split in %d parts" \
    [$net getName] [llength $sinks] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength $parts]]
}
puts "clock tree: $split_count copies of leaf buffers for spread leaves"

estimate_parasitics -placement

# Balance the block's clock: the tree builder delayed the trunk above the slices and the
# top's own branches to its latest branch on its own estimate. The trunk delay comes
# out, and the top's branches are balanced into a window that ends at the slices'
# latest register or at the top's latest left (flow/alkes_mms/clock_balance.tcl). A
# late branch is never moved above the buffer that drives it: moved above the root
# of the decision unit's word gate, eight leaf buffers loaded the clock gate and came
# 20 to 40 ps later. The constraints are read again afterwards, which restores their
# derates.
# scan_mode is held at 0 meanwhile: left free, its 4 ns input delay reaches every clock
# pin through the clock muxes as a data arrival (5,320 ps on the lookup unit's registers).
source [file join [file dirname [info script]] clock_balance.tcl]
set_case_analysis 0 [get_ports scan_mode]
clock_balance::run $::env(CTS_BALANCE_END) $::env(CTS_BALANCE_SKEW) {estimate_parasitics -placement} 0
read_flow_mode func

# Return the mean late arrival at the register clock pins of a clock, slices left out.
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "alkes_slice"} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Delay the APB root's tree to the core root's. Both roots take scan_clk0 in shift and
# capture, side by side, so every path between the APB and core registers sees the
# difference between their trees as skew. The core tree is balanced to the slices and
# runs several hundred ps deeper than the APB tree, which broke shift hold by 486 ps.
# The roots are found by name, since the trunk's repeaters now stand between them and
# the clock pins.
set core_root [[ord::get_db_block] findInst u_reset_test.u_core_clock_mux.u_mux]
set apb_root [[ord::get_db_block] findInst u_reset_test.u_apb_clock_mux.u_mux]
if {$core_root eq "NULL" || $apb_root eq "NULL"} {
  error "core or APB clock root not found"
}
set core_out [get_pins [$core_root getName]/Y]
set apb_out [get_pins [$apb_root getName]/Y]
set apb_box [$apb_root getBBox]
set apb_x [ord::dbu_to_microns [$apb_box xMin]]
set apb_y [ord::dbu_to_microns [$apb_box yMin]]

# Hold scan_mode at 0 while measuring. The flow leaves it free, and the scan clock ports'
# input delays would then reach the clock pins as data arrivals through the muxes.
set_case_analysis 0 [get_ports scan_mode]
set core_depth [expr {[mean_register_arrival clk] - [get_property $core_out arrival_max_rise]}]

# Add one SLVT buffer at a time after the APB root until its tree is as deep
set delay_count 0
while {1} {
  set apb_depth [expr {[mean_register_arrival apb_pclk] - [get_property $apb_out arrival_max_rise]}]
  if {$apb_depth >= $core_depth - 10.0 || $delay_count >= 40} {
    break
  }
  set apb_net [get_nets -of_objects $apb_out]
  set loads [get_pins -of_objects $apb_net -filter "direction == input"]
  incr delay_count
  insert_buffer -net [get_name $apb_net] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {$apb_x - 2.0}] [expr {$apb_y + 0.27 * $delay_count}]] \
    -buffer_name apb_root_delay_$delay_count -net_name apb_root_delay_${delay_count}_out
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_mode]
puts [format "APB root: %d delay buffers, tree %.1f ps below its root against the core's %.1f ps" \
  $delay_count $apb_depth $core_depth]

# Free the delay cells for hold repair. The platform bars them with every other *xp* cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair setup and hold on the built tree
repair_timing_helper

# Delay column 0's test clock to the core root's. scan_clk0 clocks both in shift and
# capture, and its pin stands beside column 0, whereas clk reaches column 0 through the
# trunk, so the paths from column 0's slices into the column banks met a capture clock
# that was 230 ps later than the launch in route-5. Column 0's test clock must lag the
# core root's by as much as its functional clock does.
set column_root [[ord::get_db_block] findInst u_reset_test.u_column_clock_mux_0.u_mux]
if {$column_root eq "NULL"} {
  error "column 0 clock root not found"
}
set column_out [get_pins [$column_root getName]/Y]
set column_test [get_pins [$column_root getName]/B1]
set column_box [$column_root getBBox]
set column_x [ord::dbu_to_microns [$column_box xMin]]
set column_y [ord::dbu_to_microns [$column_box yMin]]
set_case_analysis 0 [get_ports scan_mode]
set functional_lag [expr {[get_property $column_out arrival_max_rise] - [get_property $core_out arrival_max_rise]}]
unset_case_analysis [get_ports scan_mode]

# Measure the test clock with a clock of its own on scan_clk0, which the flow's
# constraints leave out. It runs after timing repair, so that the repair never sees
# the measuring clock.
create_clock -name scan_measure -period 10000 [get_ports scan_clk0]
set_propagated_clock [get_clocks scan_measure]
set_case_analysis 1 [get_ports scan_mode]
set test_count 0
while {1} {
  set test_lag [expr {[get_property $column_out arrival_max_rise] - [get_property $core_out arrival_max_rise]}]
  if {$test_lag >= $functional_lag - 10.0 || $test_count >= 40} {
    break
  }
  set test_net [get_nets -of_objects $column_test]
  incr test_count
  insert_buffer -net [get_name $test_net] -load_pins $column_test -buffer_cell BUFx2_ASAP7_75t_R \
    -location [list [expr {$column_x - 2.0}] [expr {$column_y - 0.27 * $test_count}]] \
    -buffer_name column0_test_delay_$test_count -net_name column0_test_delay_${test_count}_out
  estimate_parasitics -placement
}
unset_case_analysis [get_ports scan_mode]
delete_clock [get_clocks scan_measure]
puts [format "Column 0 test clock: %d delay buffers, %.1f ps behind the core root against %.1f ps in func" \
  $test_count $test_lag $functional_lag]
if {$test_lag < $functional_lag - 10.0} {
  error "column 0 test clock still $test_lag ps behind the core root, against $functional_lag ps"
}

# Repair hold in the test modes too. The flow's func constraints leave scan_en free, which
# times the shift paths into the scan inputs against clk, but not the chains that start
# on the APB root (their crossing has no hold check in func), nor the capture paths
# between column 0's slices and the column banks, which share scan_clk0 only in test.
# func is read last and repaired again, so that its port delays count from the arrivals
# of the finished tree.
foreach mode {shift capture} {
  read_flow_mode $mode
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
  puts [format "Mode %s repaired: setup %.1f ps, hold %.1f ps" $mode [worst_slack -max] [worst_slack -min]]
}
read_flow_mode func
repair_timing_helper
unset ::env(SIGNOFF_MODE)

detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
