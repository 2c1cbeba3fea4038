# Dedup window ECO on eco-15

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_dedup_shared.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
package require json

# Read eco-15
log_cmd read_db $::env(DEDUP_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set prefix $::env(DEDUP_PREFIX)
file delete $::env(DEDUP_FIGURES)

# Read the functional patch
set channel [open $::env(DEDUP_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
puts "eco dedup: patch of [dict get $patch figures cells_added] cells, [dict get $patch figures cells_dead] dead cells"

# Report eco-15 on sign-off's extraction
set start_spef [dict create slow $::env(DEDUP_START_SPEF_DIR)/SS.spef fast $::env(DEDUP_START_SPEF_DIR)/FF.spef]
report_modes start $start_spef

# Keep a record of eco-15's cells, nets and wires for the later sessions
lassign [snapshot] cells_before nets_before wires_before
set channel [open $::env(DEDUP_SNAPSHOT) w]
puts $channel [list set start_cells $cells_before]
puts $channel [list set start_wires $wires_before]
close $channel

# Keep the fillers aside. The repair session puts each back where no new cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set channel [open $::env(DEDUP_FILLERS) w]
puts $channel [join $fillers \n]
close $channel
remove_fillers
puts "eco dedup: [llength $fillers] fillers removed and kept aside"

# Return the net of a patch connection: an eco-15 net by name, or a net of the patch,
# created with the prefix on first use
set new_nets [dict create]
proc connection_net {connection} {
  set block [ord::get_db_block]
  if {[dict get $connection constant] ne "null"} {
    error "eco dedup: constant connections are not handled"
  }
  set start_net [dict get $connection start_net]
  if {$start_net ne "null"} {
    set net [$block findNet [db_name $start_net]]
    if {$net eq "NULL"} {
      error "eco dedup: eco-15 has no net $start_net"
    }
    return $net
  }
  set name [db_name $::prefix[dict get $connection patched_net]]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    dict set ::new_nets $name $net
  }
  return $net
}

# Create the patch's gates
set new_cells {}
foreach cell [dict get $patch cells_to_add] {
  set name [db_name $prefix[dict get $cell patched_instance]]
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco dedup: no master [dict get $cell type]"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco dedup: eco-15 already holds a cell $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin connection} [dict get $cell connections] {
    [$inst findITerm $pin] connect [connection_net $connection]
  }
  lappend new_cells $inst
}
puts "eco dedup: [llength $new_cells] gates created"

# Create the new registers as scan flops, swapped as the release's scan swap does
# (flow/scan/scan_swap.tcl): DFFHQNx<n> becomes SDFHx<n> of the same Vt, with no
# asynchronous reset. Their clock, scan enable and scan input are joined after placement.
set new_flops {}
foreach register [dict get $patch registers_to_add] {
  set type [dict get $register type]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $type -> drive vt]} {
    error "eco dedup: register [dict get $register instance] is a $type"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [db_name [dict get $register instance]]
  if {[$block findInst $name] ne "NULL"} {
    error "eco dedup: eco-15 already holds a register $name"
  }
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin connection} [dict get $register connections] {
    if {$pin in {D QN}} {
      [$flop findITerm $pin] connect [connection_net $connection]
    } elseif {$pin ne "CLK"} {
      error "eco dedup: register pin $pin of $name"
    }
  }
  lappend new_flops [list $flop [dict get $register clock_root] [dict get $register instance]]
  lappend new_cells $flop
}
puts "eco dedup: [llength $new_flops] scan flops created"

# Move the changed registers' D pins to their new cones
foreach entry [dict get $patch registers_changed] {
  set inst [$block findInst [db_name [dict get $entry start_instance]]]
  if {$inst eq "NULL"} {
    error "eco dedup: no register [dict get $entry start_instance]"
  }
  set iterm [$inst findITerm [dict get $entry start_data_pin]]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne [db_name [dict get $entry start_data_net]]} {
    error "eco dedup: [dict get $entry start_instance] is not on [dict get $entry start_data_net]"
  }
  set new_net [$block findNet [db_name $prefix[dict get $entry data_net]]]
  if {$new_net eq "NULL"} {
    error "eco dedup: no cone drives [dict get $entry register]"
  }
  $iterm disconnect
  $iterm connect $new_net
}
puts "eco dedup: [llength [dict get $patch registers_changed]] registers moved to their new cones"

# Remove the dead cells, and their nets once nothing else is on them
set touched [dict create]
set dead_count 0
foreach entry [dict get $patch cells_dead] {
  set inst [$block findInst [db_name [dict get $entry instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $entry type]} {
    error "eco dedup: no dead cell [dict get $entry instance] of [dict get $entry type]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] [list $net [$iterm isOutputSignal]]
    }
  }
  odb::dbInst_destroy $inst
  incr dead_count
}
set removed_nets 0
dict for {name entry} $touched {
  lassign $entry net was_output
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  } elseif {$was_output} {
    error "eco dedup: $name loses its driver but keeps [llength [$net getITerms]] pins"
  }
}
puts "eco dedup: $dead_count dead cells and $removed_nets of their nets removed"

# Check that every net of the patch has one driver and some load
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco dedup: net $name has $drivers drivers and $loads loads"
  }
}
puts "eco dedup: [dict size $new_nets] nets of the patch each have one driver"

# Place each new cell at the mean of what it connects to. The eco-15 cells on its nets
# anchor it (the driver of an input net, the loads of an output net), and new cells
# pull on each other; the means are taken again until they settle, and the detailed
# placement then legalizes them next to those points.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchors [dict create]
set partners [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  dict set anchors $name {}
  dict set partners $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new [$other_inst getName]]} {
        dict lappend partners $name [$other_inst getName]
      } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        dict lappend anchors $name [inst_point $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend anchors $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
}
set all_anchors [concat {*}[dict values $anchors]]
set sum_x 0.0
set sum_y 0.0
foreach point $all_anchors {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre [list [expr {$sum_x / [llength $all_anchors]}] [expr {$sum_y / [llength $all_anchors]}]]
set points [dict create]
foreach inst $new_cells {
  dict set points [$inst getName] $centre
}
for {set round 0} {$round < 100} {incr round} {
  set next [dict create]
  dict for {name point} $points {
    set members [dict get $anchors $name]
    foreach partner [dict get $partners $name] {
      lappend members [dict get $points $partner]
    }
    if {[llength $members] == 0} {
      dict set next $name $point
      continue
    }
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    dict set next $name [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set points $next
}
foreach inst $new_cells {
  lassign [dict get $points [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
place_new_cells $cells_before
set farthest 0
foreach inst $new_cells {
  set farthest [expr {max($farthest, [distance [inst_point $inst] [dict get $points [$inst getName]]])}]
}
puts [format "eco dedup: new cells placed at most %.1f um from their mean points" [ord::dbu_to_microns [expr {round($farthest)}]]]

# Hang each new flop on the nearest leaf buffer of its own tree that drives fewer than
# CTS_LEAF_FANOUT registers. The patch lists the nets that reach registers from each
# clock root, which also hold the branch nets of registers given a buffer of their own
# at the tree (flow/alkes_mms/cts_post.tcl), so only the tree builder's leaf nets count.
proc leaf_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      incr count
    }
  }
  return $count
}
set leaf_limit $::env(CTS_LEAF_FANOUT)
set leaf_counts [dict create]
set register_entries [dict create]
foreach entry [dict get $patch registers_added] {
  dict set register_entries [dict get $entry patched_instance] $entry
}
foreach record $new_flops {
  lassign $record flop root patched_name
  lassign [inst_point $flop] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $register_entries $patched_name start_leaf_nets] {
    if {![string match clknet_*leaf_* [dict get $leaf net]]} {
      continue
    }
    set net [$block findNet [db_name [dict get $leaf net]]]
    if {$net eq "NULL"} {
      error "eco dedup: no clock leaf net [dict get $leaf net]"
    }
    if {![dict exists $leaf_counts [$net getName]]} {
      dict set leaf_counts [$net getName] [leaf_registers $net]
    }
    if {[dict get $leaf_counts [$net getName]] >= $leaf_limit} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [inst_point $driver] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco dedup: no leaf of $root with room for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_counts [$best getName]
  puts [format "eco dedup: %s on %s, %.1f um from its buffer, %d registers" [$flop getName] \
    [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]] [dict get $leaf_counts [$best getName]]]
}

# Join each new flop's scan enable to the scan-enable net of the nearest scan flop of eco-15
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL"} {
      lappend scan_flops [list {*}[inst_point $inst] $enable]
    }
  }
}
set enable_nets [dict create]
foreach record $new_flops {
  set flop [lindex $record 0]
  lassign [inst_point $flop] x y
  set best ""
  set best_distance 0
  foreach candidate $scan_flops {
    lassign $candidate other_x other_y enable
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $enable
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
  dict incr enable_nets [$best getName]
}
puts "eco dedup: scan enables joined to [dict size $enable_nets] nets: $enable_nets"

# Read the chain that takes the new flops, in eco-15's order
set chain ""
dict for {number entry} [dict get $patch scan_chains top] {
  if {[dict get $entry takes_all_new_flops] eq "true" && $chain eq ""} {
    set chain $number
  }
}
if {$chain eq ""} {
  error "eco dedup: no chain has room for the new flops"
}
set chain_flops {}
set channel [open $::env(DEDUP_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp "^$chain,(\\d+),(\[^,\]+),flop," $line -> bit name]} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco dedup: chain $chain names $name, which eco-15 does not hold"
    }
    lappend chain_flops $inst
  }
}
close $channel
if {[llength $chain_flops] != [dict get $patch scan_chains top $chain length]} {
  error "eco dedup: chain $chain lists [llength $chain_flops] flops"
}

# Links of the chain where the new flops can go in: each net of the scan-in path, through
# its repeaters, and each flop's scan input. A link is its driver's point and the pin
# that it feeds.
proc net_source_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "eco dedup: net [$net getName] has no driver"
}
set links {}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
while {1} {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] != 1} {
    error "eco dedup: scan-in net [$net getName] of chain $chain has [llength $sinks] loads"
  }
  set sink [lindex $sinks 0]
  lappend links [list $net $sink]
  if {[$sink getInst] eq [lindex $chain_flops 0]} {
    break
  }
  if {![string match BUF* [[[$sink getInst] getMaster] getName]]} {
    error "eco dedup: scan-in path of chain $chain passes [[$sink getInst] getName]"
  }
  set net [[[$sink getInst] findITerm Y] getNet]
}
foreach flop [lrange $chain_flops 1 end] {
  set input [$flop findITerm SI]
  lappend links [list [$input getNet] $input]
}

# Order the new flops by location, in lanes 4 um wide from west to east, up one lane and
# down the next, as the release's stitch does
set lane_width [ord::microns_to_dbu 4.0]
set lanes [dict create]
foreach record $new_flops {
  set flop [lindex $record 0]
  lassign [inst_point $flop] x y
  dict lappend lanes [expr {int($x) / $lane_width}] [list $flop $y]
}
set ordered {}
set upward 1
foreach key [lsort -integer [dict keys $lanes]] {
  set lane [lmap entry [lsort -real -index 1 [dict get $lanes $key]] {lindex $entry 0}]
  if {!$upward} {
    set lane [lreverse $lane]
  }
  lappend ordered {*}$lane
  set upward [expr {!$upward}]
}

# Put them in at the link where they lengthen the chain least, in whichever direction
set best ""
foreach link $links {
  lassign $link net sink
  set source [net_source_point $net]
  set target [inst_point [$sink getInst]]
  foreach order [list $ordered [lreverse $ordered]] {
    set cost [expr {[distance $source [inst_point [lindex $order 0]]] + [distance [inst_point [lindex $order end]] $target]
                    - [distance $source $target]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $sink $order]
    }
  }
}
lassign $best cost link_net link_sink ordered
set previous $link_net
foreach flop $ordered {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$link_sink disconnect
$link_sink connect $previous
puts [format "eco dedup: %d flops stitched into chain %s between %s and %s/%s, %.1f um of chain added" \
  [llength $ordered] $chain [$link_net getName] [[$link_sink getInst] getName] [[$link_sink getMTerm] getName] \
  [ord::dbu_to_microns [expr {round($cost)}]]]
record_figure patch chain $chain
record_figure patch chain_length [expr {[llength $chain_flops] + [llength $ordered]}]
record_figure patch clock_leaf_nets [llength [lsort -unique [lmap record $new_flops {[[[lindex $record 0] findITerm CLK] getNet] getName}]]]
record_figure patch scan_enable_nets [dict size $enable_nets]
global_connect

# Report the patched top, the changed nets estimated
set changed [changed_nets $cells_before $nets_before]
report_cells patch $cells_before
record_figure patch nets_changed [dict size $changed]
report_modes patch $start_spef [dict values $changed]

# Destroy the wires of every net whose pins changed or moved, and leave them to the
# routing session (eco_dedup_route.tcl) with the list of their names
write_open_nets $changed $::env(RESULTS_DIR)/eco_dedup_patch
orfs_write_db $::env(RESULTS_DIR)/6_1_dedup_patch.odb
