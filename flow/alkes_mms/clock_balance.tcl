# Clock balancing of the routed top, sourced by the timing ECO (flow/alkes_mms/eco.tcl)
#
# The block's clock is judged from the clk pin to every register, the slices' own
# included: insertion at most 595 ps and skew at most 100 ps at each corner, without
# OCV derates. On eco-3 at SS the slices' clock pins stood 316 ps (column 0) to 340 ps
# (column 3) after clk, and their registers 189 to 248 ps after their pins, while the
# top's own registers spread from 477 ps (column bank 2's data registers, below its clock
# gate) to 600 ps (the lookup unit's descriptor queues, below the tree builder's chain of
# delay buffers to their clock gates). The tree builder balanced them on the placement's
# estimate. This step balances them on the routed top's parasitics, at SS without
# derates:
#   1. each column mux's output is delayed until its slices' clock pins meet the
#      latest column's, which narrows the slices' share of the window;
#   2. a delay buffer that the tree builder put above late registers is taken out
#      where every register below it stays inside the window;
#   3. buffers are put in front of each leaf buffer whose registers come early.
# The window is the slices' registers' span widened to the skew limit less a guard,
# and capped at the insertion limit less the guard.

source [file join [file dirname [info script]] slice_tree.tcl]

namespace eval clock_balance {
  variable buffer_cell BUFx4_ASAP7_75t_SL
  variable count 0
}

# True when an instance's cell passes the clock on from its input A
proc clock_balance::is_repeater {ref} {
  return [expr {[string match BUF* $ref] || [string match HB*x* $ref]}]
}

# Register clock pins and slice clock pins below a pin of the tree, through buffers
# and clock gates. Returns {registers slices}.
proc clock_balance::cone {pin} {
  set registers {}
  set slices {}
  set stack [list $pin]
  while {[llength $stack] > 0} {
    set driver [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {$ref eq "alkes_slice"} {
        if {[string match */clk [get_full_name $load]]} {
          lappend slices $load
        }
      } elseif {[string match ICG* $ref]} {
        lappend stack [get_pins [get_full_name $cell]/GCLK]
      } elseif {[is_repeater $ref]} {
        lappend stack [get_pins [get_full_name $cell]/Y]
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      }
    }
  }
  return [list $registers $slices]
}

# Rising arrival of a pin at SS, the later corner
proc clock_balance::arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock balance: no arrival at [get_full_name $pin]"
  }
  return $value
}

# Earliest and latest arrival over pins
proc clock_balance::span {pins} {
  set values [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The top's leaf buffers of clk, each with its register clock pins
proc clock_balance::leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "alkes_slice" || [string match ICG* $ref]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}

# Put a delay buffer in front of the given load pins of a net, beside the first load
proc clock_balance::delay {net loads label} {
  variable buffer_cell
  variable count
  incr count
  set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
  lassign [$inst getLocation] x y
  set name clock_balance_${count}
  insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell $buffer_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 270}]]] \
    -buffer_name $name -net_name ${name}_out
  puts "clock balance: $name in front of $label"
}

# Take a buffer out of the tree: its loads move to its input net
proc clock_balance::bypass {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Balance the tree. guard is kept inside both limits, in ps. Returns the number of
# buffers added and taken out.
proc clock_balance::run {guard} {
  variable count
  set skew_limit 100.0
  set insertion_limit 595.0
  lassign [slice_clock_tree $::env(SLICE_VIEWS)/alkes_slice_slow.lib] tree_min tree_max

  # Nominal delays, as the block's clock is judged
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay

  # 1. Columns: delay each column mux's output to the latest column
  set column_pins [dict create]
  for {set column 0} {$column < 4} {incr column} {
    set mux_out [get_pins u_reset_test.u_column_clock_mux_$column.u_mux/Y]
    lassign [cone $mux_out] registers slices
    if {[llength $slices] != 2 || [llength $registers] != 0} {
      error "clock balance: column $column's mux clocks [llength $slices] slices and [llength $registers] registers"
    }
    dict set column_pins $column $slices
  }
  set latest_pin [tcl::mathfunc::max {*}[lmap pin [get_pins u_slice_*/clk] {arrival $pin}]]
  dict for {column slices} [dict get $column_pins] {
    for {set added 0} {$added < 6} {incr added} {
      lassign [span $slices] early late
      set lag [expr {$latest_pin - $late}]
      puts [format "clock balance: column %d slices at %.1f to %.1f ps, %.1f ps before the latest column" \
        $column $early $late $lag]
      set mux_out [get_pins u_reset_test.u_column_clock_mux_$column.u_mux/Y]
      set net [get_nets -of_objects $mux_out]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      # one buffer delays a BUFx24 input by about 15 ps: add one while that narrows the gap
      if {$lag < 8.0} {
        break
      }
      delay $net $loads "column $column's clock"
    }
  }

  # The window of the top's registers
  set slice_pins [get_pins u_slice_*/clk]
  lassign [span $slice_pins] pin_early pin_late
  set slice_early [expr {$pin_early + $tree_min}]
  set slice_late [expr {$pin_late + $tree_max}]
  set low [expr {$slice_late - ($skew_limit - $guard)}]
  set high [expr {min($slice_early + $skew_limit - $guard, $insertion_limit - $guard)}]
  puts [format "clock balance: slices' registers %.1f to %.1f ps, the top's window %.1f to %.1f ps" \
    $slice_early $slice_late $low $high]


  # 2. Late registers: take out the nearest tree builder's delay buffer above them
  # whose registers all stay at or above the window's low edge without it
  set removed 0
  for {set round 0} {$round < 20} {incr round} {
    set late_leaf ""
    set latest $high
    dict for {leaf pins} [leaves] {
      lassign [span $pins] early late
      if {$late > $latest} {
        set latest $late
        set late_leaf $leaf
      }
    }
    if {$late_leaf eq ""} {
      break
    }
    set found ""
    set pin [get_pins $late_leaf/A]
    while {1} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      if {[string match delaybuf_* $name]} {
        set step [expr {[arrival $driver] - [arrival [get_pins $name/A]]}]
        lassign [cone $driver] registers slices
        if {[llength $slices] == 0 && [llength $registers] > 0} {
          lassign [span $registers] early late
          if {$early - $step >= $low} {
            set found $name
            break
          }
        }
      }
      if {[string match ICG* $ref]} {
        set pin [get_pins $name/CLK]
      } elseif {[is_repeater $ref]} {
        set pin [get_pins $name/A]
      } else {
        break
      }
    }
    if {$found eq ""} {
      puts [format "clock balance: %s at %.1f ps has no delay buffer above it to take out" $late_leaf $latest]
      break
    }
    puts [format "clock balance: %s taken out (%.1f ps) for %s at %.1f ps" $found $step $late_leaf $latest]
    bypass $found
    incr removed
  }

  # 3. Early registers: delay their leaf buffers, one buffer a round
  set added_before $count
  for {set round 0} {$round < 6} {incr round} {
    set delayed 0
    dict for {leaf pins} [leaves] {
      lassign [span $pins] early late
      if {$early < $low && $late + 15.0 <= $high} {
        set input [get_pins $leaf/A]
        delay [get_nets -of_objects $input] $input "leaf $leaf at [format %.1f $early] ps"
        incr delayed
      }
    }
    if {$delayed == 0} {
      break
    }
  }

  # Report the result
  set all_top {}
  dict for {leaf pins} [leaves] {
    lappend all_top {*}$pins
  }
  lassign [span $all_top] top_early top_late
  lassign [span $slice_pins] pin_early pin_late
  set block_early [expr {min($top_early, $pin_early + $tree_min)}]
  set block_late [expr {max($top_late, $pin_late + $tree_max)}]
  puts [format "clock balance: top's registers %.1f to %.1f ps, slices' pins %.1f to %.1f ps, block %.1f to %.1f ps (skew %.1f ps) at SS without derates" \
    $top_early $top_late $pin_early $pin_late $block_early $block_late [expr {$block_late - $block_early}]]
  puts "clock balance: [expr {$count}] buffers added, $removed delay buffers taken out"
  return [list $count $removed]
}
