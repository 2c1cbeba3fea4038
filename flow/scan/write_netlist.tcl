# Netlist for gate simulation

# Run as: openroad -no_init -exit -threads 2 flow/scan/write_netlist.tcl, with NETLIST_ODB and
# NETLIST_FILE set.

foreach name {NETLIST_ODB NETLIST_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "netlist: FAIL, $name is not set"
    exit 2
  }
}
if {![file exists $::env(NETLIST_ODB)]} {
  puts "netlist: FAIL, no database $::env(NETLIST_ODB)"
  exit 2
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Leave out taps, fillers and decaps, which have no signal pins and no Liberty function.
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
puts "netlist: [$block getName] from $::env(NETLIST_ODB), leaving out [join $physical {, }]"

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "netlist: written to $::env(NETLIST_FILE)"
exit 0
