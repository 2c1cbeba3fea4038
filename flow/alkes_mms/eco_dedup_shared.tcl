# Dedup window ECO procedures

# Give a netlist name as the database stores it, with its bus brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Load one mode's constraints with the given parasitics (a dict of corner and SPEF).
# As in the release's timing ECO (flow/alkes_mms/eco.tcl), every net is first estimated
# from the placement, the SPEF then replaces the estimate on the nets that it holds, and
# the nets in estimated (a list of dbNets changed since the SPEF was written) are
# estimated again.
proc read_mode {mode spef_files {estimated {}}} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  foreach net $estimated {
    est::estimate_parasitic_net [timer_net $net]
  }
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(ECO_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  puts "eco dedup: $mode constraints loaded, [llength $estimated] changed nets estimated"
}

# The timer's net of a dbNet, found by name or else through one of its pins
proc timer_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "" || $found eq "NULL"} {
    foreach iterm [$net getITerms] {
      set found [get_nets -quiet -of_objects [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      break
    }
  }
  if {$found eq "" || $found eq "NULL"} {
    error "eco dedup: net [$net getName] not found in the timer"
  }
  return $found
}

# Print setup at SS and hold at FF of the loaded mode, and keep them in ::figures
proc report_mode {step mode} {
  set setup [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_tns [total_negative_slack -min -corner fast]
  puts [format "eco dedup: %-10s %-8s setup at SS %8.1f ps (tns %9.1f)  hold at FF %8.1f ps (tns %9.1f)  failing %d setup, %d hold" \
    $step $mode $setup $setup_tns $hold $hold_tns \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  record_figure $step ${mode}_setup_ss_ps [format %.1f $setup]
  record_figure $step ${mode}_setup_tns_ss_ps [format %.1f $setup_tns]
  record_figure $step ${mode}_hold_ff_ps [format %.1f $hold]
  record_figure $step ${mode}_hold_tns_ff_ps [format %.1f $hold_tns]
}

# Report every mode on the given parasitics, func last, so that func stays loaded
proc report_modes {step spef_files {estimated {}}} {
  foreach mode {shift capture func} {
    read_mode $mode $spef_files $estimated
    report_mode $step $mode
  }
}

# Append a figure of a step to the ECO's figures file
proc record_figure {step name value} {
  set channel [open $::env(DEDUP_FIGURES) a]
  puts $channel "$step $name $value"
  close $channel
}

# Terms of a net, for telling whether its pins changed
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# The shape of a net's wire, for telling whether the router changed it
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire length] [$wire getLength]]
}

# Filler cells fill every free site, so they are set apart from the design's own cells
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Keep a record of every cell (master, place) and every signal net (terms, wire)
proc snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set nets [dict create]
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_terms $net]
      dict set wires [$net getName] [wire_signature $net]
    }
  }
  return [list $cells $nets $wires]
}

# Cells added, removed, resized and moved since a snapshot's cells
proc cell_changes {cells_before} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $cells_before] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved]
}

# Nets whose pins changed since a snapshot, or whose cells are new, moved or resized.
# Returns a dict of names and dbNets.
proc changed_nets {cells_before nets_before} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master x y orient
      if {[list $master $x $y $orient] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net])} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Signal nets whose wires differ from a snapshot's, as a list of names
proc rerouted_nets {wires_before} {
  set rerouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set signature [wire_signature $net]
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
      if {$signature ne "" || [dict exists $wires_before $name]} {
        lappend rerouted $name
      }
    }
  }
  return $rerouted
}

# Print and record the cell figures of a step against a snapshot's cells
proc report_cells {step cells_before} {
  set changes [cell_changes $cells_before]
  foreach kind {added removed resized moved} {
    record_figure $step cells_$kind [llength [dict get $changes $kind]]
  }
  puts [format "eco dedup: %-10s cells added %d, removed %d, resized %d, moved %d" $step \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]]]
  return $changes
}

# Hold every cell of the snapshot that is still where it was (LOCKED) around a
# detailed placement, so that only new and resized cells move, then set them PLACED again
proc place_new_cells {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  log_cmd detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco dedup: [llength $locked] cells held in place"
}

# Destroy the wires of the given nets (a dict of names and dbNets), and write their
# names and a DEF of the database for the routing session (stem.nets, stem.def)
proc write_open_nets {changed stem} {
  set destroyed 0
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set channel [open $stem.nets w]
  puts $channel [join [dict keys $changed] \n]
  close $channel
  write_def $stem.def
  puts "eco dedup: [dict size $changed] nets to route, $destroyed wires destroyed"
}

# Route in detail, through pass end_iteration. On DRT-1231 (a pin without an access
# point) the wires of the nets at the named pins are destroyed and the router runs again,
# as the closing notes advise; every other net keeps its wire. Returns the router's
# marker count.
proc route_changed_nets {drc_report end_iteration} {
  set block [ord::get_db_block]
  set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![string match *DRT-1231* "$message $route_log"]} {
      error $message
    }
    # The message can miss the captured output, so the pins are also read from the log
    flush stdout
    after 5000
    set run_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {[file readable $run_log]} {
      set channel [open $run_log]
      append route_log [read $channel]
      close $channel
    }
    append route_log "\n" $message
    set cleared 0
    foreach {match pin_name} [concat [regexp -all -inline {Pin (\S+) does not have access point} $route_log] \
                                [regexp -all -inline {No access point for (\S+) \(} $route_log]] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        puts "eco dedup: DRT-1231 at $pin_name, wire of [$net getName] destroyed"
      }
    }
    if {$cleared == 0} {
      error "eco dedup: DRT-1231 names no routed net: $message"
    }
  }
  return [eco_route_markers $drc_report]
}
