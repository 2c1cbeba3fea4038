# Top-level power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and channels
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add M7 pairs over the whole die, down to the slices' M6 straps, every 5.44 um, each
# slice centred between the VDD and the VSS strap of one pair. The IR analysis draws each
# slice strap's current at the strap's middle, the slice's centre line. With the VDD strap
# on that line (eco-3), VDD read 1.76% and VSS, whose strap stood 0.93 um away, 2.33%:
# the M6 between the loaded point and the V6 stack decides the difference. Centring the
# pair, its straps M7_STRAP_SPACING apart, puts each rail half a width and half a
# spacing from the loaded point (0.32 um at 0.096 um). The channel width makes the slice
# pitch 36 strap pitches, which is checked here. The first net of a command is centred
# on the offset, counted from the core's corner, and the second one a width and a
# spacing further east.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set m7_pitch 5.44
set m7_width 0.544
set m7_spacing $::env(M7_STRAP_SPACING)
set m7_half_pair [expr {($m7_width + $m7_spacing) / 2.0}]
set slice_centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "alkes_slice"} {
    set box [$inst getBBox]
    lappend slice_centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  }
}
if {[llength $slice_centres] != 8} {
  error "pdn: expected 8 placed slices, found [llength $slice_centres]"
}
set m7_offset [expr {fmod([lindex $slice_centres 0] - $core_x0 - $m7_half_pair, $m7_pitch)}]
foreach centre $slice_centres {
  set pair_centre [expr {$m7_offset + $m7_half_pair}]
  set miss [expr {fmod($centre - $core_x0 - $pair_centre + $m7_pitch / 2.0, $m7_pitch) - $m7_pitch / 2.0}]
  if {abs($miss) > 0.002} {
    error "pdn: slice centre at $centre um misses the centre of the M7 pairs by $miss um"
  }
}
puts [format "pdn: M7 pairs every %.2f um, VDD centred %.3f um and VSS %.3f um from the core corner" \
  $m7_pitch $m7_offset [expr {$m7_offset + 2.0 * $m7_half_pair}]]
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset

# Centre the bump array on the die
set die [[ord::get_db_block] getDieArea]
set bump_pitch $::env(BUMP_PITCH)
set bump_origin {}
foreach size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] {
  set count [expr {int(floor(($size - $::env(BUMP_PAD)) / $bump_pitch)) + 1}]
  lappend bump_origin [expr {($size - ($count - 1) * $bump_pitch) / 2.0}]
}
lassign $bump_origin bump_x0 bump_y0

# Add M8 pairs every eighth of the bump pitch, one pair centred on each bump row. The
# first net of each command is centred on the offset and the second one width and spacing
# on. M8 is 2.0 um at most, so its share of the drop falls only with the pitch.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch [expr {$bump_pitch / 8.0}]
set m8_step [expr {$m8_width + $m8_spacing}]
add_pdn_stripe -grid top -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset [expr {fmod($bump_y0 - $m8_step / 2.0, $m8_pitch)}]

# Add M9 straps through every bump column: BUMP_STRAP_COUNT of VDD west of the column
# centre and as many of VSS east of it, so that both rails pass under every pad of the
# checkerboard. Each strap is at most 2 um wide, M9's width limit. Offsets count from
# the core's corner, so the die's bump centres are moved by the core inset.
set m9_width $::env(BUMP_STRAP_WIDTH)
set m9_spacing $::env(BUMP_STRAP_SPACING)
set core_inset [expr {[ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]] - [ord::dbu_to_microns [$die xMin]]}]
# One command for both rails, their straps listed west to east: VDD's, then VSS's, all
# a spacing apart. Straps given one command each lost every second one, and with one
# command for each rail the VSS strap next to the column centre was dropped. The first
# net of a command is centred on the offset and each next one a width and a spacing
# further east.
set m9_count $::env(BUMP_STRAP_COUNT)
set m9_far [expr {$m9_spacing / 2.0 + $m9_width / 2.0 + ($m9_count - 1) * ($m9_width + $m9_spacing)}]
set m9_offset [expr {$bump_x0 - $core_inset - $m9_far}]
if {$m9_offset < 0} {
  error "pdn: the first bump column's M9 straps start $m9_offset um west of the core"
}
add_pdn_stripe -grid top -layer M9 -nets [concat [lrepeat $m9_count VDD] [lrepeat $m9_count VSS]] \
  -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset

# Connect the layers; V6 and V8 arrays need a wider cut pitch than pdngen's own
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each slice's M6 straps to the M7 pairs above it. The top's straps run 0.5 um past
# the rows into the slices' halo, since straps that ended exactly at the spine's first and
# last rows lost those rails' vias (PDN-0195).
set strap_halo_x [expr {$::env(MACRO_ROWS_HALO_X) - 0.5}]
set strap_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.5}]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells alkes_slice \
  -halo "$strap_halo_x $strap_halo_y $strap_halo_x $strap_halo_y"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
