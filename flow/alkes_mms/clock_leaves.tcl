# Leaf nets of the top's clock tree, shared by the tree hook and the timing ECO

# Return the width and height of a list of iterms' instances, in dbu
proc iterm_span {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Divide iterms in halves along the longer side until each part spans at most span
proc split_parts {iterms span} {
  lassign [iterm_span $iterms] width height
  if {$width + $height <= $span || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_parts [lrange $ordered 0 [expr {$half - 1}]] $span] \
    [split_parts [lrange $ordered $half end] $span]]
}

# Return the centre of a list of iterms' instances, in dbu
proc iterm_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Hang iterms on a copy of a leaf buffer, fed from the same net, placed at centre (dbu)
proc copy_leaf_buffer {driver iterms centre name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation {*}$centre
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block ${name}_out]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $copy_net
  }
}

# Bring each leaf buffer whose farthest register lies more than reach um away (x plus y)
# to the centre of its registers. Returns the number of leaf buffers moved.
proc place_clock_leaves {reach} {
  set block [ord::get_db_block]
  set reach_dbu [ord::microns_to_dbu $reach]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend registers $iterm
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    if {$driver eq "" || $others > 0 || [llength $registers] == 0 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $reach_dbu} {
      continue
    }
    $driver setLocation {*}[iterm_centre $registers]
    $driver setPlacementStatus PLACED
    incr moved
    puts [format "clock tree: leaf %s, %d registers up to %.1f um away, brought to their centre" \
      [$net getName] [llength $registers] [ord::dbu_to_microns $far]]
  }
  return $moved
}

# Return the leaf nets of the tree: nets of the clock whose driver is a buffer and whose
# loads are, besides the tree builder's load cells, either registers alone or clock
# gates alone. Returns a dict from net to {driver sinks kind}, kind being "registers"
# or "gates".
proc clock_leaf_nets {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    set gates {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend registers $iterm
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    if {$driver eq "" || $others > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[llength $registers] > 0 && [llength $gates] == 0} {
      dict set leaves $net [list $driver $registers registers]
    } elseif {[llength $gates] > 0 && [llength $registers] == 0} {
      dict set leaves $net [list $driver $gates gates]
    }
  }
  return $leaves
}

# Return the tree that a leaf buffer belongs to: up through buffers to the first cell
# that is not one (a clock gate, a clock mux) or to a port, together with the top buffer
# below it. The core mux drives two trees, one for the registers and one for the clock
# gates, which the tree builder balanced apart: a register stays in its own.
proc clock_leaf_root {driver} {
  set inst $driver
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$inst getName]/A"
    }
    set net [$input getNet]
    set above ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return "port [[lindex $bterms 0] getName] [$inst getName]"
      }
      return "net [$net getName] [$inst getName]"
    }
    if {![string match BUF* [[$above getMaster] getName]]} {
      return "[$above getName] [$inst getName]"
    }
    set inst $above
  }
}

# Hang each register or clock gate that lies more than reach um (x plus y) from its leaf
# buffer on the nearest leaf buffer of the same tree (clock_leaf_root) and of the same
# kind of sink (one of kinds: registers, gates) that lies within reach and drives fewer
# than max_fanout sinks. Leaf buffers are placed first, so that distances count from
# where the buffers will stand. Returns the number of sinks moved.
proc rehang_far_sinks {reach max_fanout kinds} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set leaves [clock_leaf_nets]
  set roots [dict create]
  set counts [dict create]
  dict for {net entry} $leaves {
    lassign $entry driver registers kind
    if {[lsearch -exact $kinds $kind] < 0} {
      continue
    }
    dict lappend roots "[clock_leaf_root $driver] $kind" $net
    dict set counts $net [llength $registers]
  }
  set moved 0
  dict for {root nets} $roots {
    foreach net $nets {
      lassign [dict get $leaves $net] driver registers kind
      lassign [$driver getLocation] driver_x driver_y
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance <= $reach_dbu} {
          continue
        }
        set best ""
        set best_distance $reach_dbu
        foreach other $nets {
          if {$other eq $net || [dict get $counts $other] >= $max_fanout} {
            continue
          }

          # Skip the clock net repair's repeaters, which stand at the far end of a long
          # leaf net: registers hung on them on cts-16 came 60 to 80 ps after the rest.
          if {[string match wire* [[lindex [dict get $leaves $other] 0] getName]]} {
            continue
          }
          lassign [[lindex [dict get $leaves $other] 0] getLocation] other_x other_y
          set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$other_distance <= $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best eq ""} {
          puts [format "clock tree: %s lies %.1f um from its leaf buffer on %s, with no leaf of %s within %.1f um" \
            [[$iterm getInst] getName] [ord::dbu_to_microns $distance] [$net getName] $root $reach]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr counts $best
        dict incr counts $net -1
        incr moved
        puts [format "clock tree: %s moved from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [$net getName] [ord::dbu_to_microns $distance] \
          [$best getName] [ord::dbu_to_microns $best_distance]]
      }
    }
  }
  return $moved
}

# Take out the clock net repair's repeaters (wire*, max_length*) that drive registers
# alone and hang their registers on the net that feeds the repeater, whose driver must
# be a buffer. The tree builder puts such a repeater on a leaf net that reaches a
# distant register; place_clock_leaves then brought the repeater to that register and
# left the leaf net stretched to it. On cts-17, clknet_leaf_42_core_clk_regs ran 204 um
# to wire25864, whose branch came 91 ps after the window at SS, and
# clknet_4_13__leaf_u_decision.held_clk 175 um to wire25874, on whose leaf 18 clock pins
# read 85.8 ps of clock slew at TT once routed (eco-17). Back on the leaf net, the
# registers are brought near a leaf buffer by the steps that follow: the leaf is placed
# at its registers, far ones are hung on a nearer leaf, and a leaf still spread is split.
# Returns the number of repeaters taken out.
proc dissolve_leaf_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set candidates {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {([string match wire* $name] || [string match max_length* $name]) &&
          [string match BUF* [[$inst getMaster] getName]]} {
        lappend candidates $inst
      }
    }
    set round 0
    foreach inst $candidates {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getSigType] ne "CLOCK"} {
        continue
      }
      set sinks {}
      set registers 0
      set others 0
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          lappend sinks $iterm
          incr registers
        } elseif {[string match clkload* [[$iterm getInst] getName]]} {
          lappend sinks $iterm
        } else {
          incr others
        }
      }
      set feeder ""
      foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set feeder [$iterm getInst]
        }
      }
      if {$others > 0 || $registers == 0 || $feeder eq "" ||
          ![string match BUF* [[$feeder getMaster] getName]]} {
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $in_net
      }
      puts [format "clock tree: repeater %s taken out, its %d registers hung on %s" \
        [$inst getName] $registers [$in_net getName]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr round
    }
    if {$round == 0} {
      break
    }
    incr removed $round
  }
  return $removed
}
