# Database figures for the hand-off check

foreach name {HANDOFF_DATABASE HANDOFF_FIGURES HANDOFF_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff-check: FAIL, $name is not set"
    exit 2
  }
}
if {![file exists $::env(HANDOFF_DATABASE)]} {
  puts "handoff-check: FAIL, no database $::env(HANDOFF_DATABASE)"
  exit 2
}
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the masters without signal pins, which the netlist leaves out
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}

# Count instances and nets
set instances 0
set physical_instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_instances
  } else {
    incr instances
  }
}
set signal_nets 0
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
  } else {
    incr signal_nets
  }
}

# Write the figures, one per line
set die [$block getDieArea]
set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel "design [$block getName]"
puts $channel "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
puts $channel "instances $instances"
puts $channel "physical $physical_instances [join $physical ,]"
puts $channel "signal_nets $signal_nets"
puts $channel "supply_nets $supply_nets"
foreach port [$block getBTerms] {
  puts $channel "port [$port getName] [$port getIoType] [$port getSigType]"
}
close $channel
puts "handoff-check: [$block getName] holds $instances instances ($physical_instances physical only) and $signal_nets signal nets"

# Write the netlist as the flow's final report does
file mkdir [file dirname $::env(HANDOFF_NETLIST)]
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff-check: netlist of the database written to $::env(HANDOFF_NETLIST)"
exit 0
