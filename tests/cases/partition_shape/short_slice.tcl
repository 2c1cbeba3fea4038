# Slice cut to a 2:1 outline

read_db $::env(SHAPE_GOOD_ODB)
set block [ord::get_db_block]

# Cut the outline and the core to three quarters of their height. The cells stay where
# they are, so they fill far more of the smaller core.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMin] + ([$die yMax] - [$die yMin]) * 3 / 4}]
set core_top [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * 3 / 4}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $core_top]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $core_top} {
    odb::dbRow_destroy $row
  }
}
puts "short_slice: outline cut to [expr {[$die xMax] - [$die xMin]}] x [expr {$die_top - [$die yMin]}] dbu"

write_db $::env(SHAPE_BAD_ODB)
