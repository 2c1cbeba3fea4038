# Slice slew ECO

# Time the routed slice on its extracted wires, with the slew limit 20 ps under
# Liberty's 320 ps to cover the gap to sign-off's own extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set eco_limit 300
set_max_transition $eco_limit [current_design]

# list the pins over the limit at each corner
set over {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend over $pin_name
    } elseif {[string match *VIOLATED* $line]} {
      error "slew ECO: unread report line: $line"
    }
  }
}
set over [lsort -unique $over]
puts "slew ECO: [llength $over] pins over $eco_limit ps"

# Swap the driver of each such net to its SLVT twin. The twin has the same outline and
# pins, so the routed wires stay as they are.
set block [ord::get_db_block]
set swapped {}
foreach pin_name $over {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "slew ECO: $pin_name has no cell driver, left as it is"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
    puts "slew ECO: driver [$inst getName] of $pin_name is $master, with no faster twin"
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "slew ECO: no master ${stem}SL"
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] "$master ${stem}SL"
  puts "slew ECO: [$inst getName] $master to ${stem}SL for $pin_name"
}

# check the result and write the database for the final report and the GDS
sta::network_changed
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/6_final.spef
set_max_transition 320 [current_design]
report_check_types -max_slew -violators
puts "slew ECO: [dict size $swapped] drivers swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
