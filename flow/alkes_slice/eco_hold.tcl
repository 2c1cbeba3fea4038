# Slice hold ECO
#
# Time the routed slice on its extracted wires and mend each endpoint whose hold slack
# at the fast corner lies under the margin by Vt swaps, which keep every cell's outline
# and pins, so that the routed wires stay as they are: from the endpoint backwards, each
# buffer or inverter of LVT or SLVT that drives the path takes its RVT twin, while the
# setup slack at its output at the slow corner stays at or above the margin. Route 7's
# sign-off read -4.1 ps of hold at FF on one SRAM write data pin
# (u_analysis.u_verify.u_history_1.u_macro/wd_in[114], -6.2 ps on the flow's own
# extraction), where the tree step had repaired to +10 ps on the placement's estimate.
# Delay buffers with the nets routed again were tried first: the router, run again on the
# routed slice, left 63 spacing markers between clock nets and the rails on M1 and M2
# after its passes. With no endpoint under the margin the database is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set hold_margin $::env(ECO_HOLD_MARGIN)

set block [ord::get_db_block]
set db [ord::get_db]
set worst [worst_slack -min -corner fast]
puts [format "hold ECO: worst hold slack %.1f ps at the fast corner, margin %.1f ps" $worst $hold_margin]
if {$worst >= $hold_margin} {
  puts "hold ECO: nothing under the margin, database unchanged"
  return
}

# endpoints under the margin, from the timer's report
sta::redirect_string_begin
report_checks -path_delay min -corner fast -group_path_count 1000 -slack_max $hold_margin -format end
set text [sta::redirect_string_end]
set endpoints {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+\([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin_name slack]} {
    lappend endpoints $pin_name
  } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
    error "hold ECO: unread report line: $line"
  }
}
if {[llength $endpoints] == 0} {
  error "hold ECO: the worst hold slack is $worst ps, but the report names no endpoint"
}

# Return the cell instance that drives a pin's net, or "" for a port or a register.
proc path_driver {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    return ""
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  return [[ord::get_db_block] findInst [get_full_name $cell]]
}

set swaps 0
foreach pin_name $endpoints {
  set input $pin_name
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [path_driver $input]
    if {$inst eq "" || $inst eq "NULL" || [[$inst getMaster] isSequential]} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)[^_]*_ASAP7_75t_(L|SL)$} $master] &&
        [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
      set twin [$db findMaster ${stem}R]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        set output [get_pins [$inst getName]/Y]
        set setup [get_property $output slack_max]
        if {$setup ne "" && $setup < $hold_margin} {
          $inst swapMaster [$db findMaster $master]
          puts [format "hold ECO: %s kept as %s, setup would fall to %.1f ps" [$inst getName] $master $setup]
        } else {
          incr swaps
          puts "hold ECO: [$inst getName] $master to ${stem}R for $pin_name"
        }
      }
    }
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack >= $hold_margin} {
      break
    }
    # go on from the cell's input
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set input "[$inst getName]/[[[lindex $inputs 0] getMTerm] getName]"
  }
  puts [format "hold ECO: %s at %.1f ps" $pin_name [get_property [get_pins $pin_name] slack_min]]
}
puts [format "hold ECO: %d cells swapped, worst hold slack now %.1f ps at the fast corner, worst setup %.1f ps at the slow corner" \
  $swaps [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
