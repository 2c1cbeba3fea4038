# Cell counts by Vt of one database

set database $::env(SLVT_DATABASE)
if {![file exists $database]} {
  error "slvt: database $database not found"
}
puts "slvt: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "slvt: $database holds no design"
}

# Sort the instances by master kind and Vt. Fill, decap and tap cells are physical only
# and are left out of the share, because the flows place them in every Vt.
set excluded {}
set macros {}
set counts {total 0 SL 0 L 0 R 0 other 0}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type eq "BLOCK"} {
    dict incr macros $name
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr excluded tap
  } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {$type eq "CORE_SPACER"} {
    dict incr excluded fill
  } elseif {[string match CORE* $type]} {
    dict incr counts total
    if {[regexp {_(SL|L|R)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  } else {
    dict incr excluded "type_$type"
  }
}

set results [open $::env(SLVT_RESULTS) w]
puts $results [format "cells %d %d %d %d %d" [dict get $counts total] [dict get $counts SL] \
  [dict get $counts L] [dict get $counts R] [dict get $counts other]]
dict for {kind count} $excluded {
  puts $results "excluded $kind $count"
}
dict for {name count} $macros {
  puts $results "macro $name $count"
}
puts $results "done"
close $results
puts "slvt: [dict get $counts total] cells, [dict get $counts SL] of them SLVT"
