# Placement hooks

source [file join [file dirname [info script]] clock_roots.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set spine_centre [expr {$die_height / 2.0}]
set channel $::env(SLICE_CHANNEL)
set slice_width [ord::dbu_to_microns [[[ord::get_db] findMaster alkes_slice] getWidth]]

# Make every clock root SLVT, since the 250 ps from the clk pin to the slice clock pins is met only
# with SLVT muxes and buffers. The platform's SLVT views carry the same pins.
set root_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
if {$root_master eq "NULL"} {
  error "no SLVT master for the clock roots"
}
dict for {key inst} [clock_roots] {
  $inst swapMaster $root_master
}

# Fix each column's clock mux at the column centre in the spine, between its two slice clock pins
set roots [clock_roots]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$channel + $column * ($slice_width + $channel) + $slice_width / 2.0}]
  place_fixed [dict get $roots column$column] $x $spine_centre
}

# Fix the core and APB roots beside the die centre, where clk enters the spine
place_fixed [dict get $roots core] [expr {$die_width / 2.0 + 4.0}] $spine_centre
place_fixed [dict get $roots apb] [expr {$die_width / 2.0 - 4.0}] $spine_centre

dict for {key inst} $roots {
  set box [$inst getBBox]
  puts [format "Clock root %-8s %-50s at %.3f %.3f" $key [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Make the clock gates SLVT ICGx4. Each gate stands between the core root and up to 257
# registers, so its delay is part of the insertion that the slices' registers are balanced
# to. An ICGx2 drove 33 fF at 194 ps of slew and set the latest register in route-5.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
if {$gate_master eq "NULL"} {
  error "no SLVT master for the clock gates"
}
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates made ICGx4 SLVT: $gates"

# Return the cell area of a list of instances in um2.
proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Create an exclusive region over the spine's height for a list of instances. The fence
# starts at x_start and grows east, or west when direction is -1, until the cells fill
# the given density of it.
proc fence_cells {name insts x_start direction density} {
  set block [ord::get_db_block]
  set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster alkes_slice] getHeight]]
  set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set spine_bottom [expr {$::env(SLICE_CHANNEL) + $slice_height}]
  set bottom [expr {$spine_bottom + 1.0}]
  set top [expr {$die_height - $spine_bottom - 1.0}]
  set area [cell_area $insts]
  set width [expr {max(10.0, $area / $density / ($top - $bottom))}]
  set x_end [expr {$x_start + $direction * $width}]
  set left [expr {min($x_start, $x_end)}]
  set right [expr {max($x_start, $x_end)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells of %.1f um2 in x %.2f to %.2f, y %.2f to %.2f um" \
    $name [llength $insts] $area $left $right $bottom $top]
}

# Fence the ingress and distributor registers, and the logic between the in_* pins and
# the first registers, at the west end of the spine beside the pins. The placer otherwise
# pulls them towards the centre, and the 600 ps after the input delay go to the wire.
# The loop from the head register through the beat decision back to in_tready is fenced
# whole, because with only the input registers fenced it crossed the spine twice. The
# descriptor registers stay free, since they serve the lookup unit at the centre. The
# serial counter is fenced too: each block's serial goes from it into the skid and head
# registers in one core cycle, while the APB reads and writes it over bounds of 2 ns and
# more. Left free, it stood towards the APB unit, and its increment reached
# u_ingress.head_serial over about 480 ps of wire, -59 ps after the tree (layout 17's
# trial placement).
set nets {}
foreach port [$block getBTerms] {
  if {[regexp {^in_t(valid|data|last|id)} [$port getName]] && [$port getNet] ne "NULL"} {
    lappend nets [$port getNet]
  }
}
set fenced [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $fenced [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set fenced [$inst getName] $inst
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(ingress|distributor)\.} $name] && ![regexp {^u_ingress\.desc_} $name]} {
    dict set fenced $name $inst
  }
}

# Add the logic that is computed from the fenced registers alone: a cell joins when every
# input comes from the fence, from such a cell or from an in_* pin. Nets of more than 32
# loads (reset, scan enable) are left out of the test. Left free, this logic followed its
# far loads, and the loop from the head register to the descriptor credits left the
# fence and came back, 2 x 200 um of wire.
set drivers [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $fenced [$inst getName]] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 33} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend sources [[$driver getInst] getName]
      }
    }
    foreach port [$net getBTerms] {
      if {![string match in_t* [$port getName]]} {
        lappend sources "port:[$port getName]"
      }
    }
  }
  if {[llength $sources] > 0} {
    dict set drivers [$inst getName] [list $inst [lsort -unique $sources]]
  }
}
set added 1
set logic_count 0
while {$added > 0} {
  set added 0
  dict for {name entry} $drivers {
    lassign $entry inst sources
    set inside 1
    foreach source $sources {
      if {![dict exists $fenced $source]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      dict set fenced $name $inst
      dict unset drivers $name
      incr added
      incr logic_count
    }
  }
}
puts "Ingress fence: $logic_count cells of logic computed from the fenced registers alone"

# Fill the ingress fence to 40%. At 50%, the global route left its overflow around this
# fence, where the 262 input wires meet the skid buffer. The fence starts 3 um inside the
# core, so that the input buffers and hold cells of the in_* pins, which join no group,
# have rows beside the pins. Started 0.84 um inside (grt-9), it pushed them into the
# channel west of slice 0, where the global route overflowed below the spine.
fence_cells ingress_fence [dict values $fenced] [expr {$::env(CORE_INSET) + 3.0}] 1 0.40

# Fence each column bank just east of its column's clock mux. Its gated registers then
# sit within a few um of their clock gate. Left free, bank 0's summary registers spread
# over 316 um of the spine, and their five-level trees set the depth that every other
# branch, the slices' included, was delayed to. Each fence is filled to 35%. At 45%,
# bank 2 overflowed the global route at its west edge wherever it stood: beside its mux,
# inside the lookup and decision logic at the die centre, 173 gcells (route-5); 66 um
# east of it, between that logic and the egress, about 1,600 tracks (grt-9).
set bank_offsets {2.0 2.0 2.0 2.0}
for {set column 0} {$column < 4} {incr column} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_column_bank_$column\[./\]" [$inst getName]]} {
      lappend insts $inst
    }
  }
  set mux_box [[dict get $roots column$column] getBBox]
  set x_start [expr {[ord::dbu_to_microns [$mux_box xMax]] + [lindex $bank_offsets $column]}]
  fence_cells column_bank_$column $insts $x_start 1 0.35
}
