# Top clock tree pre-hook

# Place the trunk's repeaters. The tree builder then skips the trunk nets of one load,
# builds small trees at the nodes and below the root muxes, and balances the latency of
# every branch, clock gates' included, against the slices' own insertion.
source [file join [file dirname [info script]] clock_trunk.tcl]

# Move each clock gate to the centre of the registers that it clocks. The placer leaves
# a gate beside the logic of its enable, and the tree builder stands the gate's tree
# at its registers, so on cts-10b the decision unit's word gate drove 129 um of wire
# to its tree (82 ps at SS on the global route). The enable's wire grows instead,
# which the timing repair after the tree sees.
set moved_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved_gates
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "clock gates: $moved_gates moved to the centre of their registers"
