# Outline, areas and slice placements of one database

set database $::env(SHAPE_DATABASE)
if {![file exists $database]} {
  error "shape: database $database not found"
}
puts "shape: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "shape: $database holds no design"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set results [open $::env(SHAPE_RESULTS) w]

# Write the die and core outlines
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $results [format "%s %.4f %.4f %.4f %.4f" $label [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# Add up the areas by kind
set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0 decap 0.0}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {$type eq "BLOCK"} {
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } elseif {$type eq "CORE_SPACER" && [string match DECAP* [$master getName]]} {
    dict set area decap [expr {[dict get $area decap] + $size}]
  } elseif {$type eq "CORE_SPACER"} {
    dict set area fill [expr {[dict get $area fill] + $size}]
  } elseif {[string match CORE* $type]} {
    dict set area cells [expr {[dict get $area cells] + $size}]
  } else {
    error "shape: [$instance getName] has a master of type $type"
  }
}
puts $results [format "area %.2f %.2f %.2f %.2f %.2f" [dict get $area cells] [dict get $area taps] \
  [dict get $area macros] [dict get $area fill] [dict get $area decap]]

# Write where each slice instance stands
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "alkes_slice"} {
    continue
  }
  if {![$instance isPlaced]} {
    error "shape: [$instance getName] is not placed"
  }
  set box [$instance getBBox]
  puts $results [format "slice %s %s %.4f %.4f %.4f %.4f" [$instance getName] [$instance getOrient] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

puts $results "done"
close $results
puts "shape: $database read"
