# Clock trunk of the top

source [file join [file dirname [info script]] clock_roots.tcl]

set block [ord::get_db_block]
set ::trunk_buffer BUFx12_ASAP7_75t_SL
# The repeater at a branch's load end drives both branches of a node, about 190 um of
# wire, which a BUFx12 drove at 124 ps of slew on cts-10b's global route.
set ::node_buffer BUFx24_ASAP7_75t_SL
set ::longest_segment 100.0
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set spine_centre [expr {$die_height / 2.0}]

# Return the centre of a box in um.
proc centre_of {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Insert repeaters on a net from its driver end towards its loads, at most longest_segment
# apart, the last one 2 um short of the loads. They are left movable, so that the
# legalizer can step them off the taps. Returns the input pin of the repeater nearest
# the driver end.
proc repeat_towards {net loads from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length > 4.0} {
    set x1 [expr {$x1 - 2.0 * ($x1 - $x0) / $length}]
    set y1 [expr {$y1 - 2.0 * ($y1 - $y0) / $length}]
  }
  set count [expr {max(1, int(ceil($length / $::longest_segment)))}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set buffer_name ${name}_$step
    set cell [expr {$step == $count ? $::node_buffer : $::trunk_buffer}]
    set buffer [insert_buffer -net [get_name $net] -load_pins $loads -buffer_cell $cell \
      -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_out]
    set inst [sta::sta_to_db_inst $buffer]
    place_fixed $inst $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock trunk: repeater %-20s at %7.2f %7.2f" [get_full_name $buffer] $x $y]
    set loads [get_pins [get_full_name $buffer]/A]
  }
  return $loads
}

# Find the roots and the clk pin
set roots [clock_roots]
set clock_pin [centre_of [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
set junction [list [lindex $clock_pin 0] $spine_centre]
set clock_net [get_nets [[[$block findBTerm clk] getNet] getName]]
foreach key {column0 column1 column2 column3 core} {
  set inst [dict get $roots $key]
  set mux_pin($key) [get_pins [$inst getName]/A1]
  set mux_at($key) [centre_of [$inst getBBox]]
}

# Split the trunk like an H: one node between columns 0 and 1 and one between columns 2
# and 3, each an equal run from its two column muxes, so that every column mux sees the
# same length of trunk at every corner
set west_node [list [expr {([lindex $mux_at(column0) 0] + [lindex $mux_at(column1) 0]) / 2.0}] $spine_centre]
set east_node [list [expr {([lindex $mux_at(column2) 0] + [lindex $mux_at(column3) 0]) / 2.0}] $spine_centre]
puts [format "clock trunk: clk at %.2f %.2f, junction at %.2f %.2f, nodes at x %.2f and %.2f" \
  {*}$clock_pin {*}$junction [lindex $west_node 0] [lindex $east_node 0]]

# Build the branches from the column muxes back to their nodes
set west_loads [concat \
  [repeat_towards $clock_net $mux_pin(column0) $west_node $mux_at(column0) trunk_column0] \
  [repeat_towards $clock_net $mux_pin(column1) $west_node $mux_at(column1) trunk_column1]]
set east_loads [concat \
  [repeat_towards $clock_net $mux_pin(column2) $east_node $mux_at(column2) trunk_column2] \
  [repeat_towards $clock_net $mux_pin(column3) $east_node $mux_at(column3) trunk_column3]]

# Join the nodes at the junction, where the core mux also takes its clock, and rise
# from the clk pin. The core mux's register tree spans the spine and is the deepest, so
# the tree builder's latency balancing delays the columns to it rather than the reverse.
set junction_loads [concat \
  [repeat_towards $clock_net $west_loads $junction $west_node trunk_west] \
  [repeat_towards $clock_net $east_loads $junction $east_node trunk_east] $mux_pin(core)]
repeat_towards $clock_net $junction_loads $clock_pin $junction trunk_rise

# Give each slice clock pin a buffer of its own beside its column mux. The tree builder
# then skips the column nets, where it built two levels of BUFx24 (55 ps at SS) for the
# two pins of each column on route-9.
foreach key {column0 column1 column2 column3} {
  set inst [dict get $roots $key]
  set mux_net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  lassign $mux_at($key) mux_x mux_y
  foreach pin [get_pins -of_objects $mux_net -filter "direction == input"] {
    set slice [get_cells -of_objects $pin]
    if {[get_property $slice ref_name] ne "alkes_slice"} {
      continue
    }
    set slice_name [get_full_name $slice]
    set pin_y [ord::dbu_to_microns [lindex [[[ord::get_db_block] findITerm $slice_name/clk] getAvgXY] 2]]
    set y [expr {$pin_y > $mux_y ? $mux_y + 2.0 : $mux_y - 2.0}]
    set buffer_name trunk_[string map {u_slice slice} $slice_name]
    set buffer [insert_buffer -net [get_name $mux_net] -load_pins $pin -buffer_cell $::trunk_buffer \
      -location [list $mux_x $y] -buffer_name $buffer_name -net_name ${buffer_name}_out]
    place_fixed [sta::sta_to_db_inst $buffer] $mux_x $y
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    puts [format "clock trunk: repeater %-20s at %7.2f %7.2f for %s" [get_full_name $buffer] $mux_x $y $slice_name]
  }
}

set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] trunk_*]]
puts "clock trunk: $count repeaters placed"
