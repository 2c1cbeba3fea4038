# Scan enable tree
#
# Builds a balanced buffer tree on the net of an input port, after global placement.
# Repair alone buffers a net of thousands of loads as a chain: each buffer drives a few
# loads and the next buffer, and the slices' scan_en came out as 30 such buffers in a
# row (1.1 ns inside a slice, 4.7 ns across the top). Here the loads are split by
# location into groups of at most leaf_fanout, each group gets a buffer at its centre,
# and the buffers are grouped again, at most node_fanout to a group, until one root
# buffer beside the port drives them all. The root is the port's input buffer: one that
# buffer_ports has placed is kept, else a new one is made. Connections longer than
# REPEAT_UM get repeaters on the straight line between driver and load.
#
#   enable_tree::build PORT PREFIX LEAF_MASTER LEAF_FANOUT NODE_MASTER NODE_FANOUT REPEAT_UM
#
# Buffers that an earlier repair put on the net are removed first, their loads joining
# the tree. The tree's cells and nets are named PREFIX_L<level>_<n>; level 0 drives the
# loads. The hook's stage legalizes them with everything else.

namespace eval enable_tree {

  # Return the master's name if it is a plain buffer, else "".
  proc buffer_master {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^BUF} $name]} {
      return $name
    }
    return ""
  }

  # The input pin and output pin of a buffer instance.
  proc buffer_pins {inst} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }

  # Split a list of {x y payload} into groups of at most fanout items, balanced in size, by
  # halving along the longer side of the items' bounding box.
  proc split_groups {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} {
      return [list $items]
    }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {int(round(double($count) * $first_groups / $groups))}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    return [concat \
      [split_groups [lrange $sorted 0 [expr {$first_count - 1}]] $fanout] \
      [split_groups [lrange $sorted $first_count end] $fanout]]
  }

  # Clamp a point into the core, leaving room for a cell of the given size.
  proc into_core {x y width height} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    return [list $x $y]
  }

  # Make a buffer centred on x y, with a new net on its output.
  proc make_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [into_core [expr {$x - $width / 2}] [expr {$y - $height / 2}] $width $height] left bottom
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm Y] connect $net
    return $inst
  }

  proc build {port_name prefix leaf_name leaf_fanout node_name node_fanout repeat_um} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set leaf_master [$db findMaster $leaf_name]
    set node_master [$db findMaster $node_name]
    if {$leaf_master eq "NULL" || $node_master eq "NULL"} {
      utl::error FLW 930 "enable tree: no master $leaf_name or $node_name"
    }
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 931 "enable tree: port $port_name drives no net"
    }
    set port_net [$port getNet]

    # Find the root: the port's own input buffer if it is the net's only load.
    set port_loads [lmap iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    set root ""
    if {[llength $port_loads] == 1} {
      set inst [[lindex $port_loads 0] getInst]
      if {[buffer_master $inst] ne ""} {
        set root $inst
      }
    }
    if {$root eq ""} {
      set box [$port getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set root [make_buffer $node_master ${prefix}_root $x $y]
      foreach iterm $port_loads {
        $iterm disconnect
        $iterm connect [[$root findITerm Y] getNet]
      }
      [$root findITerm A] connect $port_net
      set made_root 1
    } else {
      set made_root 0
    }
    set source_net [[$root findITerm Y] getNet]

    # Collect the loads, folding in any buffers that repair added below the root.
    set sinks {}
    set removed 0
    set pending [list $source_net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$inst ne $root && [buffer_master $inst] ne "" && ![[$inst getMaster] isBlock]} {
          set output_net [[$inst findITerm Y] getNet]
          if {$output_net ne "NULL"} {
            lappend pending $output_net
          }
          lappend to_remove $inst
          continue
        }
        lappend sinks $iterm
      }
    }
    if {[info exists to_remove]} {
      foreach inst $to_remove {
        set output_net [[$inst findITerm Y] getNet]
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
          }
        }
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL" && $output_net ne $source_net && [llength [$output_net getITerms]] == 0} {
          odb::dbNet_destroy $output_net
        }
        incr removed
      }
    }
    foreach iterm $sinks {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }

    # Place the sinks into groups, level by level.
    set items {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend items [list $x $y $iterm]
    }
    set level 0
    set fanout $leaf_fanout
    set counts {}
    while {[llength $items] > $node_fanout || $level == 0} {
      set master [expr {$level == 0 ? $leaf_master : $node_master}]
      set next {}
      set index 0
      set spans {}
      foreach group [split_groups $items $fanout] {
        set gx [lmap item $group {lindex $item 0}]
        set gy [lmap item $group {lindex $item 1}]
        lappend spans [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set buffer [make_buffer $master ${prefix}_L${level}_$index $x $y]
        set net [[$buffer findITerm Y] getNet]
        foreach item $group {
          [lindex $item 2] connect $net
        }
        lassign [$buffer getLocation] bx by
        lappend next [list $bx $by [$buffer findITerm A]]
        incr index
      }
      lappend counts $index
      puts [format "enable tree %s: level %d, %d buffers, group half-perimeter mean %.1f um, largest %.1f um" \
        $port_name $level $index [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}$spans]]]
      set items $next
      set fanout $node_fanout
      incr level
      if {$level > 12} {
        utl::error FLW 932 "enable tree: $port_name did not converge"
      }
    }
    foreach item $items {
      [lindex $item 2] connect $source_net
    }

    # Break every long connection of the tree into spans of at most repeat_um, by a chain
    # of node buffers on the straight line from the driver to the load. Repair would not
    # split these nets: their slew stays under the limit while the wire's delay does not.
    set repeaters 0
    set tree_nets [list $source_net]
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_L* [$inst getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
        lappend tree_nets [[$inst findITerm Y] getNet]
      }
    }
    set repeat_dbu [ord::microns_to_dbu $repeat_um]
    foreach net $tree_nets {
      set driver [expr {$net eq $source_net ? $root : ""}]
      if {$driver eq ""} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
      }
      lassign [[$driver findITerm Y] getAvgXY] found dx dy
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        set spans [expr {int(ceil(double($distance) / $repeat_dbu))}]
        if {$spans < 2} {
          continue
        }
        set feed $net
        $iterm disconnect
        for {set k 1} {$k < $spans} {incr k} {
          set x [expr {round($dx + ($lx - $dx) * double($k) / $spans)}]
          set y [expr {round($dy + ($ly - $dy) * double($k) / $spans)}]
          set repeater [make_buffer $node_master ${prefix}_R${repeaters} $x $y]
          [$repeater findITerm A] connect $feed
          set feed [[$repeater findITerm Y] getNet]
          incr repeaters
        }
        $iterm connect $feed
      }
    }
    puts [format "enable tree %s: %d loads, %d buffers removed, root %s (%s), %d levels of %s, top level drives %d, %d repeaters" \
      $port_name [llength $sinks] $removed [$root getName] [expr {$made_root ? "new" : "port buffer"}] \
      $level [join $counts "/"] [llength $items] $repeaters]
    return [list [llength $sinks] $counts]
  }
}
