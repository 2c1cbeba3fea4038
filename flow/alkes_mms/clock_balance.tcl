# Clock balancing of the top, sourced after the tree is built (flow/alkes_mms/cts_post.tcl)
# and by the timing ECO (flow/alkes_mms/eco.tcl)
#
# The block's clock is judged from the clk pin to every register, the slices' own
# included, at each corner without OCV derates. The slices are the deepest branch: their
# registers come 149 to 215 ps after their clock pins at SS (the slice view's clock tree
# paths), behind about 300 ps of trunk and column mux. The tree builder balances every
# branch to the latest on the placement's estimate, and on route-9 it put two delay
# buffers (49 ps) on the trunk above every column and five (140 ps) above the top's
# ungated registers, which took the block to 621.6 ps of insertion. This step balances
# the tree at SS into a window that ends at a given insertion and is a given skew wide.
# A sink is a leaf buffer with its registers, or a slice's clock pin with the slice's
# own insertion from its view.
#   0. With the window's end set to "slices", the tree builder's delay buffers above the
#      slices alone are taken out, and the window ends at the latest slice register.
#      With "latest", the window ends at the latest sink.
#   1. Above the latest sink, the nearest of the tree builder's delay buffers without
#      which no sink below it falls out of the window altogether is taken out, until
#      no sink is late or none can be helped. Where there is none, the sink's branch
#      skips the buffer that drives it. Sinks that this leaves early are delayed in
#      the next step.
#   2. Early sinks are delayed, one buffer a round, in front of their leaf buffer or,
#      for slices, at their column mux's output, up to the later of the window's end
#      and the latest sink left.

source [file join [file dirname [info script]] slice_tree.tcl]

namespace eval clock_balance {
  variable buffer_cell BUFx4_ASAP7_75t_SL
  variable count 0
}

# True when an instance's cell passes the clock on from its input A
proc clock_balance::is_repeater {ref} {
  return [expr {[string match BUF* $ref] || [string match HB*x* $ref]}]
}

# Register clock pins and slice clock pins below a pin of the tree, through buffers,
# clock gates and clock muxes. Returns {registers slices}.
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
        lappend stack [pin_of $cell GCLK]
      } elseif {[string match AO22* $ref]} {
        lappend stack [pin_of $cell Y]
      } elseif {[is_repeater $ref]} {
        lappend stack [pin_of $cell Y]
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
    dict lappend leaves [get_cells -of_objects $driver] $pin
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
proc clock_balance::bypass {cell} {
  set input_net [get_nets -of_objects [pin_of $cell A]]
  set inst [sta::sta_to_db_inst $cell]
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
  est::estimate_parasitic_net $input_net
}

# The block's sinks as items, each with its earliest and latest arrival: a leaf buffer
# of the top with its registers, or a slice's clock pin with the slice's own insertion
proc clock_balance::items {tree_min tree_max} {
  set items {}
  dict for {leaf pins} [leaves] {
    lassign [span $pins] early late

    # Count the registers of leaves below this one in its late arrival. A leaf buffer
    # can feed a repeater that the clock net repair put on a long leaf net, and a delay
    # in front of the upper leaf delays both. Judged by its own registers alone, on
    # cts-16 the upper leaf and the repeater were each delayed, every round, and the
    # block's latest sink rose from 614.7 to 936.8 ps.
    set below [lindex [cone [pin_of $leaf Y]] 0]
    if {[llength $below] > [llength $pins]} {
      set late [lindex [span $below] 1]
    }
    lappend items [list leaf $leaf $early $late]
  }
  foreach pin [get_pins u_slice_*/clk] {
    set value [arrival $pin]
    lappend items [list slice $pin [expr {$value + $tree_min}] [expr {$value + $tree_max}]]
  }
  return $items
}

# The next pin up the tree from a cell's clock input: a buffer's A, a clock gate's CLK,
# a clock mux's A1 (the functional clock); "" above the root
proc clock_balance::input_of {cell} {
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} {
    return [pin_of $cell CLK]
  } elseif {[string match AO22* $ref]} {
    return [pin_of $cell A1]
  } elseif {[is_repeater $ref]} {
    return [pin_of $cell A]
  }
  return ""
}

# A cell's pin by its library name. Cell names from the tree builder can hold a
# slash, so pins are never looked up by their full name.
proc clock_balance::pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# The latest arrival of every sink below a tree pin, slices with their own insertion
proc clock_balance::cone_late {pin tree_max} {
  lassign [cone $pin] registers slices
  set values [lmap register $registers {arrival $register}]
  foreach slice $slices {
    lappend values [expr {[arrival $slice] + $tree_max}]
  }
  return [tcl::mathfunc::max {*}$values]
}

# Take a load pin off the buffer that drives it: the buffer is taken out where the pin is
# its only load (returns 1), else the pin moves to the buffer's input net (returns 0)
proc clock_balance::skip_driver {pin cell} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads] == 1} {
    bypass $cell
    return 1
  }
  set lower_net [get_nets -of_objects $driver]
  set upper_net [get_nets -of_objects [pin_of $cell A]]
  set iterm [sta::sta_to_db_pin $pin]
  set upper [[[sta::sta_to_db_inst $cell] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  est::estimate_parasitic_net $lower_net
  est::estimate_parasitic_net $upper_net
  return 0
}

# True when a cell name matches one of the patterns
proc clock_balance::removable_name {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Move the clock input of the nearest clock gate above a late item to the input net of
# the buffer that drives it, or take that buffer out where it drives the gate alone, if
# the latest sink below the gate stays above the window's early end. Returns 1 when a
# gate was moved.
proc clock_balance::skip_gate_input {item low tree_max name latest} {
  lassign $item kind object
  if {$kind ne "leaf"} {
    return 0
  }
  set cell $object
  set gate ""
  while {$cell ne ""} {
    set pin [input_of $cell]
    if {$pin eq ""} {
      return 0
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set above [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $above ref_name]]} {
      set gate $above
      break
    }
    set cell $above
  }
  if {$gate eq ""} {
    return 0
  }
  set clock_pin [pin_of $gate CLK]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {$driver eq ""} {
    return 0
  }
  set buffer [get_cells -of_objects $driver]
  if {![is_repeater [get_property $buffer ref_name]]} {
    return 0
  }
  set step [expr {[arrival $driver] - [arrival [pin_of $buffer A]]}]
  if {[cone_late [pin_of $gate GCLK] $tree_max] - $step < $low} {
    return 0
  }
  set buffer_name [get_full_name $buffer]
  if {[skip_driver $clock_pin $buffer]} {
    puts [format "clock balance: %s taken out (%.1f ps) above clock gate %s for %s at %.1f ps" \
      $buffer_name $step [get_full_name $gate] $name $latest]
  } else {
    puts [format "clock balance: clock gate %s moves above %s (%.1f ps) for %s at %.1f ps" \
      [get_full_name $gate] $buffer_name $step $name $latest]
  }
  return 1
}

# Time with nominal delays, as the block's clock is judged
proc clock_balance::nominal {} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
}

# Balance the tree into a window of the given skew in ps that ends at the given
# insertion in ps, or at the latest slice register when that is "slices". The refresh
# command estimates the parasitics again before buffers are inserted and after each
# round of them. With
# skip_buffers 0 a late sink is never moved above the buffer that drives it. The timer's
# derates are set to 1 and stay so. Returns the numbers of buffers added and taken out.
#
# removable lists the name patterns of the delay buffers that step 1 may take out: the
# tree builder's (delaybuf_*), and for the timing ECO also this step's own from the
# tree and the global route (clock_balance_*), which the routed wires can leave late.
# With skip_gates 1, a late sink below a clock gate that has no such buffer above it
# moves the gate's clock input above the buffer that drives it, which brings the whole
# gated branch earlier; the gate's tree itself is left as it is.
proc clock_balance::run {high skew refresh {skip_buffers 1} {removable {delaybuf_*}} {skip_gates 0}} {
  variable count
  lassign [slice_clock_tree $::env(SLICE_VIEWS)/alkes_slice_slow.lib] tree_min tree_max

  nominal

  # 0. Take out the delay buffers above the slices alone, and end the window at the
  # latest slice register
  set removed 0
  if {$high eq "slices"} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match delaybuf_* $name]} {
        continue
      }
      set cell [get_cells $name]
      lassign [cone [pin_of $cell Y]] registers slices
      if {[llength $registers] == 0 && [llength $slices] > 0} {
        puts "clock balance: $name taken out, above [llength $slices] slices and no register"
        bypass $cell
        incr removed
      }
    }
    set high [tcl::mathfunc::max {*}[lmap pin [get_pins u_slice_*/clk] {expr {[arrival $pin] + $tree_max}}]]
  }
  # With the window's end set to "latest", it ends at the latest sink: no sink is late,
  # and only early sinks are delayed. The window then stays where it is: a sink is
  # delayed only while its latest register stays 25 ps inside the window's end, since
  # on the first trial of this setting (eco-14b) the window followed the latest sink
  # round by round, and delays of about 20 ps a buffer took the block from 586.7 ps
  # to 600.9 ps.
  set fixed_end [expr {$high eq "latest"}]
  set step 15.0
  if {$fixed_end} {
    set high [tcl::mathfunc::max {*}[lmap item [items $tree_min $tree_max] {lindex $item 3}]]
    set step 25.0
  }
  set low [expr {$high - $skew}]

  set items [items $tree_min $tree_max]
  set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
  set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
  puts [format "clock balance: sinks at %.1f to %.1f ps at SS without derates, window %.1f to %.1f ps" \
    $earliest $latest $low $high]

  # 1. Late sinks: take out the nearest of the tree builder's delay buffers above the
  # latest sink whose latest sink stays above the window's early end without it
  set stuck {}
  for {set round 0} {$round < 100} {incr round} {
    set late_item ""
    set latest $high
    foreach item [items $tree_min $tree_max] {
      lassign $item kind object early late
      if {$late > $latest && [get_full_name $object] ni $stuck} {
        set latest $late
        set late_item $item
      }
    }
    if {$late_item eq ""} {
      break
    }
    lassign $late_item kind object
    set name [get_full_name $object]
    set pin [expr {$kind eq "leaf" ? [input_of $object] : $object}]
    set found ""
    while {$pin ne ""} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[removable_name [get_full_name $cell] $removable]} {
        set step [expr {[arrival $driver] - [arrival [pin_of $cell A]]}]
        if {[cone_late $driver $tree_max] - $step >= $low} {
          set found $cell
          break
        }
      }
      set pin [input_of $cell]
    }
    if {$found ne ""} {
      puts [format "clock balance: %s taken out (%.1f ps) for %s at %.1f ps" [get_full_name $found] $step $name $latest]
      bypass $found
      incr removed
      continue
    }
    # Otherwise the sink's branch skips the buffer that drives it: the branch's input
    # moves to that buffer's input net, or the buffer is taken out where it drives
    # nothing else
    set pin [expr {$kind eq "leaf" ? [input_of $object] : $object}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
    if {$skip_buffers && $cell ne "" && [string match BUF* [get_property $cell ref_name]]} {
      set step [expr {[arrival $driver] - [arrival [pin_of $cell A]]}]
      if {[cone_late [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] $tree_max] \
            - $step >= $low || $kind eq "slice"} {
        if {[skip_driver $pin $cell]} {
          puts [format "clock balance: %s taken out (%.1f ps) for %s at %.1f ps" [get_full_name $cell] $step $name $latest]
        } else {
          puts [format "clock balance: %s moves above %s (%.1f ps) at %.1f ps" $name [get_full_name $cell] $step $latest]
        }
        incr removed
        continue
      }
    }
    # Otherwise, with skip_gates, the nearest clock gate above the sink takes its clock
    # from above the buffer that drives it
    if {$skip_gates && [skip_gate_input $late_item $low $tree_max $name $latest]} {
      incr removed
      continue
    }
    puts [format "clock balance: %s at %.1f ps has no buffer above it to take out or skip" $name $latest]
    lappend stuck $name
  }

  # Refresh every estimate before buffers are inserted
  uplevel #0 $refresh
  nominal

  # 2. Early sinks: delay them, one buffer a round, up to the later of the window's
  # late end and the latest sink left. A slice is delayed with its column, at the
  # column mux's output.
  for {set round 0} {$round < 8} {incr round} {
    if {$round > 0} {
      uplevel #0 $refresh
      nominal
    }
    set items [items $tree_min $tree_max]
    set latest [tcl::mathfunc::max $high {*}[lmap item $items {lindex $item 3}]]
    if {$fixed_end} {
      set latest $high
    }
    set floor [expr {max($low, $latest - $skew)}]
    set columns [dict create]
    set delayed 0
    foreach item $items {
      lassign $item kind object early late
      set name [get_full_name $object]
      if {$kind eq "slice"} {
        set column [expr {[string index [lindex [split $name /] 0] end] / 2}]
        dict lappend columns $column $item
        continue
      }
      if {$early < $floor && $late + $step <= $latest} {
        set input [input_of $object]
        delay [get_nets -of_objects $input] $input "leaf $name at [format %.1f $early] ps"
        incr delayed
      }
    }
    dict for {column slices} $columns {
      set early [tcl::mathfunc::min {*}[lmap item $slices {lindex $item 2}]]
      set late [tcl::mathfunc::max {*}[lmap item $slices {lindex $item 3}]]
      if {$early < $floor && $late + $step <= $latest} {
        set net [get_nets -of_objects [get_pins u_reset_test.u_column_clock_mux_$column.u_mux/Y]]
        delay $net [get_pins -of_objects $net -filter "direction == input"] \
          "column $column's slices at [format %.1f $early] ps"
        incr delayed
      }
    }
    if {$delayed == 0} {
      break
    }
  }

  # Report the result
  set items [items $tree_min $tree_max]
  set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
  set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
  set pins [lmap item $items {expr {[lindex $item 0] eq "slice" ? [lindex $item 3] - $tree_max : [continue]}}]
  puts [format "clock balance: sinks at %.1f to %.1f ps (skew %.1f ps), slices' pins %.1f to %.1f ps, at SS without derates" \
    $earliest $latest [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  puts "clock balance: [expr {$count}] buffers added, $removed delay buffers taken out"
  return [list $count $removed]
}
