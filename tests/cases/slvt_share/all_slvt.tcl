# Slice with every cell in SLVT

read_db $::env(SLVT_GOOD_ODB)
set db [ord::get_db]

# Swap each cell that has an SLVT twin of the same footprint
set swapped 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [[$instance getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$instance swapMaster $twin]} {
    incr swapped
  }
}
puts "all_slvt: $swapped cells swapped to SLVT"

write_db $::env(SLVT_BAD_ODB)
