# Clock insertion and skew at one corner

source [file join [file dirname [info script]] flat_design.tcl]

set results [open $::env(FLAT_RESULTS) w]
puts $results "unannotated [llength $unannotated] $boundary"
foreach entry [lrange $unannotated 0 19] {
  puts $results "unannotated_pin $entry"
}

# Read the functional constraints with the clocks propagated
if {![file exists $::env(FLAT_SDC)]} {
  error "clock: constraints $::env(FLAT_SDC) not found"
}
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
puts "clock: reading $::env(FLAT_SDC) in func mode"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Take the OCV derates off, so that insertion is the tree's own delay at this corner
unset_timing_derate

# Find each register's clock path. The late clock path of a hold check ends on the
# register's active edge, so a latch or an inverted branch is measured on its own edge.
# Path objects are released by the next timing query, so everything is read here.
puts "clock: finding the clock path of every register at $corner"
set clock_latency {}
set entry_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
  set path [$end target_clk_path]
  set clock [$end target_clk]
  if {$path eq "NULL" || $clock eq "NULL" || [get_name $clock] ne "clk"} {
    continue
  }
  set name [get_full_name [$path pin]]
  if {[dict exists $clock_latency $name]} {
    continue
  }
  dict set clock_latency $name [expr {[$end target_clk_delay] * 1e12}]
  set instance [lindex [split $name /] 0]
  if {$level eq "top" && ![dict exists $entry_pins $instance]} {
    dict set entry_pins $instance [lreverse [$path pins]]
  }
}

# Collect the sinks of clk: registers, latches and every SRAM clock pin. A register file's
# write clock has no clock-to-output arc, so all_registers leaves it out.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0 && ![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
set latency {}
set memory {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks} {
    continue
  }
  if {[dict exists $clock_latency $name]} {
    dict set latency $name [dict get $clock_latency $name]
  } else {
    # Take the rising arrival of a register that no check reaches, such as one with
    # a constant input
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      puts $results "untimed_sink $name"
      continue
    }
    puts $results "unchecked_sink $name"
    dict set latency $name $arrival
  }
  dict set memory $name [get_property [get_cells -of_objects $pin] is_memory]
}
if {[dict size $latency] == 0} {
  error "clock: no register is clocked by clk"
}
set memories [llength [lsearch -all [dict values $memory] 1]]
puts "clock: [dict size $latency] sinks of clk, $memories of them SRAM clock pins"

# Report the whole block from the clk pin
set order [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $order 0 1] first_name first
lassign [lrange $order end-1 end] last_name last
puts $results [format "block %d %d %.2f %.2f %s %s" [dict size $latency] $memories $last $first \
  $last_name $first_name]

# Report each slice from the input of the cell that drives its clock pin, which the slice's
# budget counts as its port driver. The standalone slice is timed from its clk port, whose
# driving cell stands in for that driver.
if {$level eq "top"} {
  set slices [lsort [lmap slice $slices {get_full_name $slice}]]
} else {
  set slices [list alkes_slice]
}
foreach slice $slices {
  set slice_latency {}
  set slice_memories 0
  dict for {name value} $latency {
    if {$level eq "slice" || [string first "$slice/" $name] == 0} {
      dict set slice_latency $name $value
      incr slice_memories [dict get $memory $name]
    }
  }
  if {[dict size $slice_latency] == 0} {
    error "clock: no sink of clk in $slice"
  }
  set reference 0.0
  set reference_name clk
  if {$level eq "top"} {
    set pins [dict get $entry_pins $slice]
    set names [lmap pin $pins {get_full_name $pin}]
    set inside [lsearch -glob $names "$slice/*"]
    if {$inside < 2} {
      error "clock: no driver found in front of the clock pin of $slice"
    }
    set reference_name [lindex $names [expr {$inside - 2}]]
    set reference [get_property [lindex $pins [expr {$inside - 2}]] arrival_max_rise]
  }
  set order [lsort -real -stride 2 -index 1 $slice_latency]
  lassign [lrange $order 0 1] first_name first
  lassign [lrange $order end-1 end] last_name last
  if {$first < $reference} {
    error "clock: $first_name in $slice is clocked before $reference_name"
  }
  puts $results [format "slice %s %d %d %s %.2f %.2f %.2f %s %s" $slice [dict size $slice_latency] \
    $slice_memories $reference_name $reference [expr {$last - $reference}] [expr {$first - $reference}] \
    $last_name $first_name]
}

puts $results "done"
close $results
puts "clock: $corner done"
