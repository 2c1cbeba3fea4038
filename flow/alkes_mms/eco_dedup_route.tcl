# Dedup window ECO routing of the changed nets

# Run on a DEF whose other routed nets are held as special nets (eco_dedup_hold.py), as
# the closing notes advise for an ECO: the router then routes the changed nets alone and
# never rips up a held wire. On the first route of this ECO with every wire left open to
# it, the router rerouted nets that the patch had not touched from its fourth pass on, and
# stopped with DRT-0206 on one of them (scan_out_buffer_70_out, its pin no longer reached).
# The session's database is a scratch copy; eco_dedup_splice.py copies the routed wires
# of the changed nets into the ECO's own database.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_dedup_shared.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Read the held DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $::env(DEDUP_ROUTE_DEF)
set block [ord::get_db_block]

# Load the func constraints, so that the global router finds the clock nets and keeps
# them on the clock's layers (MIN_CLK_ROUTING_LAYER up), as the flow routed them
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)

# Count the nets left to route
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "eco dedup: $open_nets nets to route"

# Return the held nets that the router's markers name
proc marked_held_nets {drc_report} {
  set block [ord::get_db_block]
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set found [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name $name]]
    }
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

# Route them, globally as the flow does, then in detail. A held wire can block a new
# cell's pins, which stood under fillers before, and the router cannot move it. On the
# first held route of this ECO, 2,748 markers after pass 1 fell to 90 by pass 8 and to
# 83 by pass 11, 55 of them M2 shorts between held wires and the pins of new cells. So
# each round but the last stops after DEDUP_ROUTE_PROBE_ITERATION passes, and if its
# markers name held nets, they are released (added to DEDUP_ROUTE_RELEASED) and the
# next round, a fresh session, routes them with the changed nets. Otherwise the router
# goes on to the ECO's full ECO_ROUTE_END_ITERATION passes, which end the routing.
set markers 0
set state done
if {$open_nets > 0} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  log_cmd pin_access
  log_cmd global_route -congestion_report_file $::env(DEDUP_ROUTE_REPORT_STEM)_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set report $::env(DEDUP_ROUTE_REPORT_STEM)_drc.rpt
  set round $::env(DEDUP_ROUTE_ROUND)
  set last [expr {$round >= $::env(DEDUP_ROUTE_ROUNDS)}]
  set end_iteration [expr {$last ? $::env(ECO_ROUTE_END_ITERATION) : $::env(DEDUP_ROUTE_PROBE_ITERATION)}]
  set markers [route_changed_nets $report $end_iteration]
  puts "eco dedup: round $round, $markers router violations after pass $end_iteration"
  if {$markers > 0 && !$last} {
    set blocking [marked_held_nets $report]
    if {[dict size $blocking] > 0} {
      set channel [open $::env(DEDUP_ROUTE_RELEASED) a]
      puts $channel [join [dict keys $blocking] \n]
      close $channel
      set state again
      puts "eco dedup: round $round, [dict size $blocking] held nets released: [lrange [dict keys $blocking] 0 19]"
    } else {
      set markers [route_changed_nets $report $::env(ECO_ROUTE_END_ITERATION)]
      puts "eco dedup: round $round, $markers router violations after pass $::env(ECO_ROUTE_END_ITERATION)"
    }
  }
} else {
  close [open $::env(DEDUP_ROUTE_REPORT_STEM)_drc.rpt w]
}
set channel [open $::env(DEDUP_ROUTE_STATE) w]
puts $channel $state
close $channel
puts "eco dedup: $open_nets nets routed, $markers router violations, routing $state"
if {$state eq "done"} {
  log_cmd write_db $::env(DEDUP_ROUTE_DB)
}
