# Broken scan chains

# Run as: openroad -no_init -exit -threads 2 with BREAK_ODB, BREAK_CHAINS (the database's chain
# definitions), BREAK_CASE and BREAK_OUTPUT set. Each case writes a copy of the database with
# one fault.

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# index the chain definitions
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set cells [dict create]
set lengths [dict create]
set channel [open $::env(BREAK_CHAINS)]
set table ""
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line ,]
  if {[lindex $fields 0] eq "chain"} {
    set table [lindex $fields 1]
  } elseif {$table eq "scan_in"} {
    dict set lengths [lindex $fields 0] [lindex $fields 3]
  } elseif {$table eq "bit"} {
    dict set cells [lindex $fields 0] [lindex $fields 1] [dict get $by_name [lindex $fields 2]]
  }
}
close $channel

proc flop {chain bit} {
  return [dict get $::cells $chain $bit]
}

proc scan_output {inst} {
  return [[$inst findITerm QN] getNet]
}

proc relink {inst net} {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

switch $::env(BREAK_CASE) {
  cut {
    # loop the SI of chain 3's tenth flop back to its own QN
    set inst [flop 3 10]
    relink $inst [scan_output $inst]
    puts "break: chain 3 cut at [$inst getName]"
  }
  long {
    # run chain 0 on into chain 1, and move scan_out[0] to chain 1's end
    set last_of_zero [flop 0 [dict get $lengths 0]]
    set first_of_one [flop 1 1]
    relink $first_of_one [scan_output $last_of_zero]
    set end_port [$block findBTerm "scan_out\[1\]"]
    set end_net [$end_port getNet]
    $end_port disconnect
    set port [$block findBTerm "scan_out\[0\]"]
    $port disconnect
    $port connect $end_net
    puts "break: chain 0 joined to chain 1"
  }
  sync {
    # give chain 6's last flop the name of a synchronizer's first stage
    set inst [flop 6 [dict get $lengths 6]]
    $inst rename "u_apb.u_request_sync.sync_q1\$_DFF_P_"
    puts "break: chain 6 ends on [$inst getName]"
  }
  orphan {
    # add a flop that no chain reaches
    set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] orphan_flop]
    $inst setLocation [ord::microns_to_dbu 90.0] [ord::microns_to_dbu 2.16]
    $inst setPlacementStatus PLACED
    puts "break: added [$inst getName]"
  }
  swap {
    # swap the scan inputs of chain 2's bit 100 and chain 5's bit 400
    set first [flop 2 100]
    set second [flop 5 400]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    relink $first $second_net
    relink $second $first_net
    puts "break: swapped the scan inputs of [$first getName] and [$second getName]"
  }
  default {
    puts "break: unknown case $::env(BREAK_CASE)"
    exit 2
  }
}

write_db $::env(BREAK_OUTPUT)
exit 0
