# Release the fences once global placement is done
#
# The column banks and the ingress logic are placed globally in exclusive regions
# (place_hooks.tcl). Buffers that repair and the tree builder add later join no
# group, and the legalizer moved every one that stood inside a fence to the fence's
# edge: route-7 had no free cell inside any fence, and 592 hold and clock buffers in
# the 3 um west of column bank 2's fence, where the global route overflowed and the
# ECO's router stalled. Adding such cells to the fence's group stopped the
# legalizer (DPL-0017 on a fenced register), and an inclusive region is legalized
# as an exclusive one. The regions are therefore removed before the first
# legalization: the cells keep their global places, and later cells stay where
# they are put.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "fences: $released regions released after global placement"
