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
