# Scan chains of the top

source [file join [file dirname [info script]] clock_roots.tcl]

set block [ord::get_db_block]
set first_chain 64
set chain_count 9
set chain_limit 800
set ::lane_width [ord::microns_to_dbu 4.0]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set ::port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Follow a clock pin up through buffers and clock gates to its root mux.
proc clock_root_of {iterm root_keys} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[dict exists $root_keys [$driver getName]]} {
      return [dict get $root_keys [$driver getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 921 "scan stitch: no clock root found for [[$iterm getInst] getName]"
}

# Remove a tie or buffer left without loads, and its net.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Return the net of a port, created when the port drives nothing yet.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 922 "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Order units along vertical lanes, out from the pins along the south half of the group
# and back through the north half, so that a chain starts and ends near its pins.
proc serpentine {units outward} {
  if {[llength $units] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap unit $units {lindex $unit 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set south {}
  set north {}
  foreach unit $units {
    if {[lindex $unit 2] < $middle} {
      lappend south $unit
    } else {
      lappend north $unit
    }
  }
  set order {}
  foreach half [list $south $north] direction [list $outward [expr {-$outward}]] {
    set lanes [dict create]
    foreach unit $half {
      dict lappend lanes [expr {[lindex $unit 1] / $::lane_width}] $unit
    }
    set keys [lsort -integer [dict keys $lanes]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set lane [lsort -integer -index 2 [dict get $lanes $key]]
      if {!$upward} {
        set lane [lreverse $lane]
      }
      lappend order {*}$lane
      set upward [expr {!$upward}]
    }
  }
  return $order
}

# Name the clock roots
set roots [clock_roots]
set root_keys [dict create]
dict for {key inst} $roots {
  dict set root_keys [$inst getName] $key
}
set apb_clock_net [[[dict get $roots apb] findITerm Y] getNet]

# Collect the scan flops with their roots. A synchronizer's two stages stay together
# as one unit, so that its first stage drives only its second and never ends a chain.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set flop_count [dict size $flops]
set units {}
set second_stages {}
foreach name [dict keys $flops] {
  if {![regexp {^(.*)\.sync_q1\$} $name -> prefix]} {
    continue
  }
  set partner ""
  foreach other [dict keys $flops] {
    if {$other ne $name && [string first "$prefix." $other] == 0} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    utl::error FLW 923 "scan stitch: no second stage beside $name"
  }
  lappend second_stages $partner
  set stages [list [dict get $flops $name] [dict get $flops $partner]]
  lassign [[lindex $stages 0] getLocation] x y
  lappend units [list $stages $x $y [clock_root_of [[lindex $stages 0] findITerm CLK] $root_keys]]
}
foreach name [dict keys $flops] {
  if {[regexp {\.sync_q1\$} $name] || $name in $second_stages} {
    continue
  }
  set inst [dict get $flops $name]
  lassign [$inst getLocation] x y
  lappend units [list [list $inst] $x $y [clock_root_of [$inst findITerm CLK] $root_keys]]
}

# Cut the flops into strips along the spine, one per chain
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
puts "scan stitch: $flop_count flops in $chain_count chains of up to $chain_length"
if {$chain_length > $chain_limit} {
  utl::warn FLW 924 "scan stitch: $flop_count flops need chains of $chain_length, over the $chain_limit limit"
}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set units [lsort -integer -index 1 $units]
set strips {}
set strip {}
set strip_flops 0
foreach unit $units {
  if {$strip_flops >= $chain_length} {
    lappend strips $strip
if {[llength $strips] > $chain_count} {
  utl::error FLW 926 "scan stitch: [llength $strips] strips for $chain_count chains"
}
    set strip {}
    set strip_flops 0
  }
  lappend strip $unit
  incr strip_flops [llength [lindex $unit 0]]
}
lappend strips $strip
if {[llength $strips] > $chain_count} {
  utl::error FLW 926 "scan stitch: [llength $strips] strips for $chain_count chains"
}

# Stitch each chain: the APB root's flops first, then a lockup latch, then the core root's
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [expr {$first_chain + $index}]
  set groups [dict create apb {} core {}]
  foreach unit [lindex $strips $index] {
    set root [lindex $unit 3]
    if {![dict exists $groups $root]} {
      utl::error FLW 925 "scan stitch: [[lindex $unit 0 0] getName] is clocked from the $root root"
    }
    dict lappend groups $root $unit
  }
  set xs [lmap unit [lindex $strips $index] {lindex $unit 1}]
  set outward [expr {[tcl::mathfunc::max {*}$xs] < $die_centre ? -1 : 1}]

  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  set latches 0
  set last ""
  foreach root {apb core} {
    set ordered [serpentine [dict get $groups $root] $outward]
    if {[llength $ordered] == 0} {
      continue
    }

    # End on a flop whose output is no port, so that scan_out gets a net of its own
    if {$root eq "core"} {
      for {set end [expr {[llength $ordered] - 1}]} {$end >= 0} {incr end -1} {
        set output [[[lindex $ordered $end 0 end] findITerm QN] getNet]
        if {[llength [$output getBTerms]] == 0} {
          break
        }
      }
      set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    }

    # Add a lockup latch where the chain passes from the APB root to the core root. It is
    # clocked by the APB root and opens while that clock is low.
    if {$last ne ""} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect $apb_clock_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      incr latches
    }

    foreach unit $ordered {
      foreach flop [lindex $unit 0] {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        set last $flop
        incr length
      }
    }
  }

  # Move scan_out from its tie to a buffer after the last flop. The flow buffers its ports
  # at the floorplan, before the chains exist, and route-7's scan_out[65] was driven by
  # its last flop alone.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  set buffer [odb::dbInst_create $block $::port_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
  [$buffer findITerm Y] connect $previous
  $port connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  puts "scan stitch: chain $chain holds $length flops, [llength [dict get $groups apb]] units on the APB root, $latches lockup latches, ends on [$last getName]"
}
global_connect
