# Top with one channel widened

read_db $::env(SHAPE_GOOD_ODB)

# Move the north-east slice 4 um further east, which widens the channel to its west
set moved ""
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] ne "alkes_slice"} {
    continue
  }
  set box [$instance getBBox]
  if {$moved eq "" || [$box yMin] > [[$moved getBBox] yMin]
      || ([$box yMin] == [[$moved getBBox] yMin] && [$box xMin] > [[$moved getBBox] xMin])} {
    set moved $instance
  }
}
if {$moved eq ""} {
  error "wide_channel: no alkes_slice instance"
}
set location [$moved getLocation]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 4.0]}] [lindex $location 1]
$moved setPlacementStatus $status
puts "wide_channel: [$moved getName] moved 4 um east"

write_db $::env(SHAPE_BAD_ODB)
