# Top global route pre-hook

# Take the tree's non-default rules off the clock nets. With double spacing, the clock
# nets at the spine centre, where the latency balancing adds its delay buffers, needed
# 200 tracks of horizontal capacity where a gcell had 16, and the router did not converge.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "global route: non-default rule taken off $count clock nets"

# Let the clock use M4, which the floorplan's layer setting leaves out
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Move cells out of the edge channels below and above the slices into the nearest channel
# between columns. Repair puts buffers on the straight line from a south pin to its load in
# the spine, and the legalizer then leaves them in the edge channel under a slice, from
# where the global router can reach the spine only across the slice (scan_in[71], 216
# gcells of overflow).
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set channel $::env(SLICE_CHANNEL)
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y >= $channel && $y <= $die_height - $channel} {
    continue
  }
  foreach span $spans {
    lassign $span left right
    if {$x > $left && $x < $right} {
      set target [expr {$x - $left < $right - $x ? $left - $channel / 2.0 : $right + $channel / 2.0}]
      $inst setLocation [ord::microns_to_dbu $target] [$box yMin]
      incr moved
      break
    }
  }
}
if {$moved > 0} {
  detailed_placement
  check_placement -verbose
}
puts "global route: $moved cells moved from under the slices into the column channels"
