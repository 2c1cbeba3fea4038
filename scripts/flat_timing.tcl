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
