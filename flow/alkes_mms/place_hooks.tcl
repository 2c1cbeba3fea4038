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

# Fence the ingress and distributor registers, and the logic between the in_* pins and
# the first registers, at the west end of the spine beside the pins. The placer otherwise
# pulls them towards the centre, and the 600 ps after the input delay go to the wire.
# The loop from the head register through the beat decision back to in_tready is fenced
# whole, because with only the input registers fenced it crossed the spine twice. The
# serial counter and the descriptor registers stay free, since they serve the APB and
# lookup units at the centre.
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
  if {[regexp {^u_(ingress|distributor)\.} $name] && ![regexp {^u_ingress\.(serial|desc)_} $name]} {
    dict set fenced $name $inst
  }
}
set fenced_area 0
dict for {name inst} $fenced {
  set fenced_area [expr {$fenced_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}

# Size the fence for half its rows, which leaves room for the scan flops' growth and repair
set spine_bottom [expr {$channel + [ord::dbu_to_microns [[[ord::get_db] findMaster alkes_slice] getHeight]]}]
set fence_bottom [expr {$spine_bottom + 1.0}]
set fence_top [expr {$die_height - $spine_bottom - 1.0}]
set fence_left 3.0
set fence_right [expr {$fence_left + max(10.0, 2.0 * $fenced_area / ($fence_top - $fence_bottom))}]
set region [odb::dbRegion_create $block ingress_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_bottom] \
  [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $fence_top]
set group [odb::dbGroup_create $region ingress_fence]
dict for {name inst} $fenced {
  $group addInst $inst
}
puts [format "Ingress fence: %d cells of %.1f um2 in x %.2f to %.2f, y %.2f to %.2f um" \
  [llength [$group getInsts]] $fenced_area $fence_left $fence_right $fence_bottom $fence_top]
