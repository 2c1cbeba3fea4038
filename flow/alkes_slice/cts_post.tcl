# Slice clock tree hook

# Hang the SRAMs on the register tree. Each SRAM gets a buffer of its own at its clock
# pin, fed from the input net of the nearest register leaf buffer, so that it is clocked
# like the registers around it. A pin tied straight to the nearest leaf net was clocked
# 280 ps late, because the channel in front of the SRAM pins holds no registers.
set block [ord::get_db_block]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set sram_pins [dict create]
set buffer_targets [dict create]
foreach entry $::slice_sram_clock_pins {
  dict lappend sram_pins [lindex $entry 0] [lindex $entry 1]
}
dict for {inst_name pin_names} $sram_pins {
  set sram [$block findInst $inst_name]
  lassign [[$sram findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y

  # find the nearest leaf buffer
  set nearest NULL
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Add the SRAM's own buffer 2 um in front of its clock pin. At the pin it stands at a row
  # end, beyond the last M5 strap, and its current dropped 2.8 mV along the thin rails
  # against the 2.1 mV limit.
  set parent_net [[$nearest findITerm A] getNet]
  set name "clkbuf_sram_[regsub -all {\.} [string map {.u_macro {}} $inst_name] _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set sram_box [$sram getBBox]
  set buffer_width [[$nearest getMaster] getWidth]
  set buffer_offset [ord::microns_to_dbu 2.0]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set at_pin_x [expr {[$sram_box xMin] - $buffer_width}]
    set target_x [expr {$at_pin_x - $buffer_offset}]
  } else {
    set at_pin_x [$sram_box xMax]
    set target_x [expr {$at_pin_x + $buffer_offset}]
  }
  dict set buffer_targets $name [list $target_x $at_pin_x $pin_y]
  $buffer setLocation $target_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  puts [format "clock tree: %s on %s from %s, leaf buffer %.1f um away" $inst_name $name \
    [$parent_net getName] [ord::dbu_to_microns $nearest_distance]]
}
global_connect
detailed_placement

# Where the rows in front of an SRAM are full, the legaliser can carry its buffer far
# away. Such a buffer goes back to the SRAM's pin.
set moved_back 0
dict for {name target} $buffer_targets {
  lassign $target target_x at_pin_x pin_y
  set buffer [$block findInst $name]
  lassign [$buffer getLocation] x y
  if {abs($x - $target_x) + abs($y - $pin_y) > [ord::microns_to_dbu 2.0]} {
    $buffer setPlacementStatus PLACED
    $buffer setLocation $at_pin_x $pin_y
    incr moved_back
    puts "clock tree: $name went back to its SRAM's pin"
  }
}
if {$moved_back > 0} {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_sram_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "clock tree: %s placed at %.2f %.2f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Read the constraints again now that the tree is built, so that port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# The SRAM inputs need about 60 ps of hold at the fast corner. The platform bars the HB
# delay cells with every other *xp* cell, so they are freed for hold repair only.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
