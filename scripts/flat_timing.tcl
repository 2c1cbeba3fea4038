# Flat timing of one mode at one corner

source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set results [open $::env(FLAT_RESULTS) w]
puts $results "unannotated [llength $unannotated] $boundary"
foreach entry [lrange $unannotated 0 19] {
  puts $results "unannotated_pin $entry"
}

# Read the mode's constraints with the clocks propagated. The top SDC would leave the test
# controls free for the flow's repair when FLOW_TEST_PINS_FREE is set, so it is cleared here.
if {![file exists $::env(FLAT_SDC)]} {
  error "flat: constraints $::env(FLAT_SDC) not found"
}
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
puts "flat: reading $::env(FLAT_SDC) in $mode mode"
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Open the clock gates whose test pin the mode holds at 1. An ASAP7 gate gives its rising
# edge as an arc without a when condition and its falling edge as two conditional arcs.
# Once one condition is true, OpenSTA drops the unconditional arc, so every gated register
# would see only the falling edge and no path through it would be timed. A don't-care on
# the test pin keeps both edges. OpenSTA's warning that the propagated 1 differs from the
# don't-care is expected for each such pin and is suppressed while the values settle.
set held_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set test_pin [get_pins -quiet [get_full_name $gate]/SE]
  if {$test_pin eq ""} {
    error "flat: clock gate [get_full_name $gate] has no SE pin"
  }
  if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
    lappend held_gates $test_pin
  }
}
puts $results "gates [llength $held_gates]"
if {[llength $held_gates] > 0} {
  puts "flat: setting the test pin of [llength $held_gates] clock gates don't-care"
  suppress_msg 1521
  set_logic_dc $held_gates
  sta::pin_sim_logic_value [lindex $held_gates 0]
  unsuppress_msg 1521
}

# Return the port delays of the constraints that name a reference pin, as
# {command words} with the words of the command as write_sdc gives them
proc referenced_port_delays {path} {
  write_sdc -no_timestamp $path
  namespace eval ::flat_port {
    variable delays {}
    proc get_clocks {name} { return $name }
    proc get_ports {name} { return [list port $name] }
    proc get_pins {name} { return [list pin $name] }
    proc set_input_delay {args} { variable delays; lappend delays [list set_input_delay $args] }
    proc set_output_delay {args} { variable delays; lappend delays [list set_output_delay $args] }
  }
  set ::flat_port::delays {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set_(input|output)_delay } $line] && [string match "*-reference_pin*" $line]} {
      namespace eval ::flat_port $line
    }
  }
  close $handle
  return $::flat_port::delays
}

proc word_after {words key} {
  return [lindex $words [expr {[lsearch -exact $words $key] + 1}]]
}

# Count the top's port budgets from the top's own registers. The constraints reference
# each port to the register nearest the mean clock arrival, and read flat, that mean
# takes in the slices' registers too, which at the top level lie behind the slice's
# Liberty view. Measure the mean again with the clock kept out of the slices, and move
# each port delay of that clock to the register found. A clock that reaches no register
# of the top (a scan phase that clocks slices only) keeps the mean measured flat.
if {$level eq "top"} {
  set delays_path $::env(FLAT_RESULTS).sdc
  set by_clock {}
  foreach delay [referenced_port_delays $delays_path] {
    dict lappend by_clock [word_after [lindex $delay 1] -clock] $delay
  }
  if {[dict size $by_clock] > 0 && [info commands at_mean_arrival] eq ""} {
    error "flat: port delays name a reference pin, and the constraints define no at_mean_arrival"
  }
  set slice_clock_pins {}
  foreach slice $slice_names {
    lappend slice_clock_pins {*}[get_pins -quiet -of_objects [get_nets -quiet $slice/clk]]
  }
  if {[llength $slice_clock_pins] == 0} {
    error "flat: no slice clock pin found inside $slice_names"
  }
  set anchors {}
  if {[dict size $by_clock] > 0} {
    puts "flat: finding the mean clock arrival at the top's own registers"
    set_disable_timing $slice_clock_pins
    foreach clock [dict keys $by_clock] {
      set words [at_mean_arrival $clock]
      if {[lsearch -exact $words -reference_pin] >= 0} {
        dict set anchors $clock [word_after $words -reference_pin]
      }
    }
    unset_disable_timing $slice_clock_pins
  }

  # Set each delay again with its new reference, keeping its value and options
  dict for {clock delays} $by_clock {
    if {![dict exists $anchors $clock]} {
      puts $results "measured $clock [llength $delays]"
      continue
    }
    set anchor_pin [dict get $anchors $clock]
    set anchor [get_full_name $anchor_pin]
    set flat_anchor $anchor
    set count 0
    foreach delay $delays {
      lassign $delay command words
      set reference [lindex [word_after $words -reference_pin] 1]
      if {$reference eq $anchor} {
        continue
      }
      set flat_anchor $reference
      set options {}
      for {set index 1} {$index < [llength $words] - 1} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-reference_pin"} {
          incr index
        } elseif {$word eq "-clock"} {
          incr index
          lappend options -clock [get_clocks [lindex $words $index]]
        } else {
          lappend options $word
        }
      }
      lassign [lindex $words end] kind name
      set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
      $command {*}$options -reference_pin $anchor_pin [lindex $words 0] $object
      incr count
    }
    puts $results "reference $clock $anchor $flat_anchor $count"
  }

  # Check that every delay of those clocks now counts from the top's register
  foreach delay [referenced_port_delays $delays_path] {
    lassign $delay command words
    set clock [word_after $words -clock]
    set reference [lindex [word_after $words -reference_pin] 1]
    if {[dict exists $anchors $clock] && $reference ne [get_full_name [dict get $anchors $clock]]} {
      error "flat: $command on [lindex [lindex $words end] 1] still counts from $reference"
    }
  }
}

# Find the registers that get no clock on the edge that they capture on
puts "flat: checking that a clock reaches every register"
worst_slack -max
set unclocked {}
foreach clock_pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$clock_pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$active eq ""} {
    continue
  }
  set clocked 0
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set clocked 1
      break
    }
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked [get_full_name $clock_pin]
  }
}
puts $results "unclocked [llength $unclocked]"
foreach clock_pin [lrange $unclocked 0 19] {
  puts $results "unclocked_pin $clock_pin"
}

# Find the totals
set path_limit 1000000
foreach {check side} {setup max hold min} {
  puts "flat: $check at $corner in $mode mode"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [llength [find_timing_paths -path_delay $side -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max -1e-6]]
  if {abs($worst) > 1e20} {
    error "flat: no $check path is timed in $mode mode"
  }
  puts $results [format "total %s %.2f %.2f %d" $check $worst $total $violators]

  # Name the worst path
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set from_clock [get_property $end startpoint_clock]
    set to_clock [get_property $end endpoint_clock]
    puts $results [format "worst %s %.2f %s %s %s %s" $check [get_property $end slack] \
      [expr {$from_clock eq "" ? "none" : [get_name $from_clock]}] \
      [expr {$to_clock eq "" ? "none" : [get_name $to_clock]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  # Split by launch and capture clock
  foreach from_clock [all_clocks] {
    foreach to_clock [all_clocks] {
      set from_name [get_name $from_clock]
      set to_name [get_name $to_clock]
      set ends [find_timing_paths -from $from_clock -to $to_clock -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $results "group $check $from_name $to_name none"
        continue
      }
      set group_worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      set group_total 0.0
      set group_violators 0
      foreach end [find_timing_paths -from $from_clock -to $to_clock -path_delay $side \
          -group_path_count $path_limit -endpoint_path_count 1 -slack_max -1e-6] {
        set group_total [expr {$group_total + [get_property $end slack]}]
        incr group_violators
      }
      puts $results [format "group %s %s %s %.2f %.2f %d" $check $from_name $to_name \
        $group_worst $group_total $group_violators]
    }
  }

  # Write the worst paths
  sta::redirect_file_begin $::env(FLAT_PATHS)_$check.txt
  report_checks -path_delay $side -group_path_count $::env(FLAT_PATH_COUNT) -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
  sta::redirect_file_end
}

puts $results "done"
close $results
puts "flat: $mode at $corner done"
