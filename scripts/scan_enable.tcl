# Scan enable arrival at one corner

source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(ENABLE_MODE)
set results [open $::env(ENABLE_RESULTS) w]
puts $results "unannotated [llength $unannotated] $boundary"

# Read the mode's constraints with the clocks propagated, as flat timing does
if {![file exists $::env(ENABLE_SDC)]} {
  error "enable: constraints $::env(ENABLE_SDC) not found"
}
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
puts "enable: reading $::env(ENABLE_SDC) in $mode mode"
read_sdc $::env(ENABLE_SDC)
set_propagated_clock [all_clocks]

# Return the column of a pin: that of its slice at the top (slices 2c and 2c+1 in
# column c, the top's own cells in column 0), and "slice" for the slice alone
proc enable_group {name} {
  global level
  if {$level ne "top"} {
    return slice
  }
  if {[regexp {^u_slice_(\d+)/} $name -> slice]} {
    return [expr {$slice / 2}]
  }
  return 0
}

# Return the kind of an enable pin, or "other" for any other pin
proc enable_kind {pin} {
  set cell_type [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match SDF* $cell_type] && $pin_name eq "SE"} {
    return flop
  }
  if {[string match ICG* $cell_type] && $pin_name eq "SE"} {
    return gate
  }
  if {[string match fake* $cell_type] && $pin_name in {ce_in ren_in wen_in}} {
    return sram
  }
  return other
}

# Count the enable pins of the netlist
set enable_pins {}
foreach {pattern pin_names} {SDF* SE ICG* SE fakeram* ce_in fakeregfile* {ren_in wen_in}} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    foreach pin_name $pin_names {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {$pin eq ""} {
        error "enable: [get_full_name $cell] has no $pin_name pin"
      }
      dict set enable_pins [get_full_name $pin] [list [enable_group [get_full_name $pin]] [enable_kind $pin]]
    }
  }
}
set counts {}
dict for {name group_kind} $enable_pins {
  dict incr counts $group_kind
}
dict for {group_kind count} $counts {
  puts $results "pins $group_kind $count"
}
puts "enable: [dict size $enable_pins] enable pins in the netlist"

# Time every path from scan_en, the latest for setup and the earliest for hold. The
# delay counts from the input delay at the pin, so it holds the port's driver and the
# whole tree. The arrival counts from the launching clock's edge. The whole design is
# timed first, since on the flat top a first search of the paths from scan_en alone did
# not end within 30 minutes, and took seconds after it.
puts "enable: timing the design at $corner"
worst_slack -max
worst_slack -min
set path_limit 1000000
foreach {check side} {setup max hold min} {
  puts "enable: $check paths from scan_en at $corner"
  set ends [find_timing_paths -through [get_ports scan_en] -path_delay $side \
    -group_path_count $path_limit -endpoint_path_count 1]
  set reached {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    if {$launch_clock eq "" || $capture_clock eq ""} {
      error "enable: the $check path to $name has no launching or capturing clock"
    }
    set edge [expr {[lindex [$launch_clock waveform] 0] * 1e12}]
    set kind [enable_kind $pin]
    puts $results [format "end %s %s %s %s %s %.2f %.2f %.2f %s" $check [enable_group $name] $kind \
      [get_name $launch_clock] [get_name $capture_clock] [expr {$arrival - $start}] \
      [expr {$arrival - $edge}] [get_property $end slack] $name]
    dict set reached $name 1
  }

  # List the enable pins that no path from scan_en reaches
  dict for {name group_kind} $enable_pins {
    if {![dict exists $reached $name]} {
      puts $results "unreached $check $group_kind $name"
    }
  }
}

puts $results "done"
close $results
puts "enable: $mode at $corner done"
