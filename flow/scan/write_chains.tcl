# Scan chain definitions

# Run as: openroad -no_init -exit -threads 2 flow/scan/write_chains.tcl, with CHAINS_ODB and
# CHAINS_FILE set, and CHAINS_SLICE_FILE for the top. `make chains LEVEL=...` sets them.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "chains: FAIL, $name is not set"
    exit 2
  }
  return $default
}

set odb_file [setting CHAINS_ODB]
set chains_file [setting CHAINS_FILE]
set command [setting CHAINS_COMMAND "openroad -no_init -exit flow/scan/write_chains.tcl"]
set chain_limit 800

# Match the first stage of an alkes_sync2 by the register's name, which flat synthesis keeps.
set sync_first_stage {(^|[./])sync_q1(\$|\[|$)}

set buffer_cells {^(BUFx|HB[0-9]x|CKBUF)}
set inverter_cells {^(INVx|CKINV)}
set flop_cells {^(SDF|DFF)}
set latch_cells {^(DLL|DHL)}

if {![file exists $odb_file]} {
  puts "chains: FAIL, no database $odb_file"
  exit 2
}
read_db $odb_file
set block [ord::get_db_block]
set level [$block getName]
puts "chains: $level from $odb_file"

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "chains: $text"
  flush stdout
}

# Follow a net through buffers and inverters to the chain elements that it feeds: a flop's
# SI, a lockup latch's D, a hardened block's scan_in pin or a scan_out port. Each sink comes
# back as {kind object parity}, its parity counting the inverters on the way.
proc chain_sinks {net parity} {
  set sinks {}
  set queue [list [list $net $parity]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current current_parity
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach port [$current getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$port getName]]} {
        lappend sinks [list port $port $current_parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} {
          lappend sinks [list block $iterm $current_parity]
        }
      } elseif {[regexp $::flop_cells $master_name]} {
        if {$pin eq "SI"} {
          lappend sinks [list flop $inst $current_parity]
        }
      } elseif {[regexp $::latch_cells $master_name]} {
        if {$pin eq "D"} {
          lappend sinks [list latch $inst $current_parity]
        }
      } elseif {[regexp $::buffer_cells $master_name] || [regexp $::inverter_cells $master_name]} {
        set next_parity [expr {$current_parity ^ [regexp $::inverter_cells $master_name]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next_parity]
          }
        }
      }
    }
  }
  return $sinks
}

# Give instance names without the database's escapes, as the netlist's identifiers read.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# output pin of a flop or latch, and whether it inverts the stored bit
proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm [expr {[[$iterm getMTerm] getName] eq "QN"}]]
    }
  }
  return [list NULL 0]
}

# read the slice's chains for the top
set slice_chains [dict create]
set slice_cells [dict create]
if {$level ne "alkes_slice"} {
  set slice_file [setting CHAINS_SLICE_FILE]
  if {![file exists $slice_file]} {
    puts "chains: FAIL, no slice chain definitions $slice_file"
    exit 2
  }
  set slice_database ""
  set channel [open $slice_file]
  set table ""
  while {[gets $channel line] >= 0} {
    regexp {^# Database: (.*)$} $line -> slice_database
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {[lindex $fields 0] eq "chain"} {
      set table [lindex $fields 1]
      continue
    }
    if {$table eq "scan_in"} {
      lassign $fields chain scan_in scan_out length parity
      dict set slice_chains $scan_in [list $chain $scan_out $length $parity]
    } elseif {$table eq "bit"} {
      lassign $fields chain bit instance kind inversion
      dict lappend slice_cells $chain [list $bit $instance $kind $inversion]
    }
  }
  close $channel
  puts "chains: [dict size $slice_chains] slice chains from $slice_file"
  if {[dict size $slice_chains] == 0} {
    puts "chains: FAIL, $slice_file holds no chains"
    exit 2
  }
}

# sequential cells of this level
set sequential [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $flop_cells $master_name] || [regexp $latch_cells $master_name]} {
    dict set sequential [plain_name $inst] $master_name
  }
}
puts "chains: [dict size $sequential] flops and latches in $level"

# chain ports
set chain_numbers {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> number]} {
    lappend chain_numbers $number
  }
}
set chain_numbers [lsort -integer $chain_numbers]
if {[llength $chain_numbers] == 0} {
  puts "chains: FAIL, $level has no scan_in ports"
  exit 1
}

# trace each chain
set chain_rows {}
set cell_rows {}
set placed [dict create]
foreach chain $chain_numbers {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end_name "scan_out\[$chain\]"
  set net [$start getNet]
  set parity 0
  set length 0
  set elements {}
  set status ""
  if {$net eq "NULL"} {
    set status "scan_in\[$chain\] drives no net"
  }

  while {$status eq ""} {
    set sinks [chain_sinks $net $parity]
    if {[llength $sinks] == 0} {
      set status "stops after bit $length at net [$net getName]"
      break
    }
    if {[llength $sinks] > 1} {
      set names {}
      foreach sink [lrange $sinks 0 2] {
        set object [lindex $sink 1]
        lappend names [expr {[lindex $sink 0] eq "block" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : [$object getName]}]
      }
      set status "forks after bit $length at net [$net getName] to [join $names {, }]"
      break
    }
    lassign [lindex $sinks 0] kind object parity

    if {$kind eq "port"} {
      if {[$object getName] ne $end_name} {
        set status "ends on [$object getName] instead of $end_name"
      } else {
        set status closed
      }
      break
    }

    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {![dict exists $slice_chains $pin]} {
        set status "enters [$inst getName]/$pin, which the slice definitions do not hold"
        break
      }
      lassign [dict get $slice_chains $pin] slice_chain slice_out slice_length slice_parity
      if {[regexp {^u_slice_(\d+)$} [$inst getName] -> slice] && $slice * 8 + $slice_chain != $chain} {
        set status "enters [$inst getName]/$pin, which belongs to chain [expr {$slice * 8 + $slice_chain}]"
        break
      }
      foreach cell [dict get $slice_cells $slice_chain] {
        lassign $cell bit instance cell_kind inversion
        lappend elements [list [$inst getName]/$instance $cell_kind [expr {$parity ^ $inversion}] [expr {$length + $bit}]]
      }
      incr length $slice_length
      set parity [expr {$parity ^ $slice_parity}]
      set output [$inst findITerm $slice_out]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set status "stops at [$inst getName]/$slice_out"
        break
      }
      set net [$output getNet]
      continue
    }

    set name [plain_name $object]
    if {[dict exists $placed $name]} {
      set status "reaches $name again, which is on chain [dict get $placed $name]"
      break
    }
    dict set placed $name $chain
    lassign [cell_output $object] output inverts
    if {$kind eq "flop"} {
      incr length
    }
    set parity [expr {$parity ^ $inverts}]
    lappend elements [list $name [expr {$kind eq "flop" ? "flop" : "lockup"}] $parity $length]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set status "stops at $name, output open"
      break
    }
    set net [$output getNet]
  }

  # check the chain
  if {$status ne "closed"} {
    problem "chain $chain is broken: $status"
  } elseif {$length == 0} {
    problem "chain $chain holds no flop"
  } elseif {$length > $chain_limit} {
    problem "chain $chain holds $length flops, over $chain_limit"
  }
  set last_flop ""
  foreach element $elements {
    if {[lindex $element 1] eq "flop"} {
      set last_flop [lindex $element 0]
    }
  }
  if {$last_flop ne "" && [regexp $sync_first_stage $last_flop]} {
    problem "chain $chain ends on the synchronizer stage $last_flop"
  }
  puts [format "chains: chain %2d  %4d flops  parity %d  %s" $chain $length $parity $status]
  flush stdout

  lappend chain_rows [join [list $chain "scan_in\[$chain\]" $end_name $length $parity] ,]
  foreach element $elements {
    lassign $element name kind inversion bit
    lappend cell_rows [join [list $chain $bit $name $kind $inversion] ,]
  }
}

# flops and latches on no chain
set orphans {}
foreach name [dict keys $sequential] {
  if {![dict exists $placed $name]} {
    lappend orphans $name
  }
}
if {[llength $orphans] > 0} {
  problem "[llength $orphans] flops and latches on no chain, first [lindex $orphans 0] ([dict get $sequential [lindex $orphans 0]])"
}

# Remove older definitions, so that no stale file outlives a failed run.
if {[llength $problems] > 0} {
  file delete $chains_file
  puts "chains: FAIL, [llength $problems] problems, $chains_file not written"
  exit 1
}

# write the definitions
file mkdir [file dirname $chains_file]
set channel [open $chains_file.tmp w]
puts $channel "# Scan chain definitions of $level"
puts $channel "# Generated by: $command"
puts $channel "# Database: $odb_file"
if {$level ne "alkes_slice"} {
  puts $channel "# Slice chains: $slice_file"
  puts $channel "# Slice database: $slice_database"
}
puts $channel "# Bit 1 is next to scan_in. Parity and inversion are 1 where the bit seen there is the"
puts $channel "# inverse of the bit shifted in at scan_in."
puts $channel ""
puts $channel "chain,scan_in,scan_out,length,parity"
puts $channel [join $chain_rows \n]
puts $channel ""
puts $channel "chain,bit,instance,kind,inversion"
puts $channel [join $cell_rows \n]
close $channel
file rename -force $chains_file.tmp $chains_file
puts "chains: [llength $chain_rows] chains, [llength $cell_rows] cells written to $chains_file"
exit 0
