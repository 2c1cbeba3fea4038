# Flat design set-up

set corner $::env(FLAT_CORNER)
set level $::env(FLAT_LEVEL)
puts "flat: reading the $corner libraries"

# Read the cell libraries of the corner in every Vt that the flows use
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# The SRAM views have a typical corner only, which the SDCs derate by 10%.
lappend libraries fakeram7_64x256.lib fakeregfile_128x64.lib fakeram_256x128.lib fakeram_256x64.lib

foreach library $libraries {
  if {![file exists $library_dir/$library]} {
    error "flat: library $library_dir/$library not found"
  }
  read_liberty $library_dir/$library
}
if {[sta::unit_scale time] < 0.99e-12 || [sta::unit_scale time] > 1.01e-12} {
  error "flat: the libraries' time unit is not 1 ps"
}

# Read the netlists and link
foreach name {FLAT_SLICE_NETLIST FLAT_TOP_NETLIST} {
  if {$level eq "slice" && $name eq "FLAT_TOP_NETLIST"} {
    continue
  }
  if {![file exists $::env($name)]} {
    error "flat: netlist $::env($name) not found"
  }
  puts "flat: reading $::env($name)"
  read_verilog $::env($name)
}
if {$level eq "top"} {
  link_design alkes_mms
} else {
  link_design alkes_slice
}

# Read the parasitics. The flat SPEF that flat_timing.py stitches from both levels
# joins each net that crosses a slice's edge into one network. Read the slice's SPEF
# once for each instance instead, and such a net keeps only the part on its driver's
# side of the edge.
set slices [get_cells -quiet -filter "ref_name == alkes_slice" *]
set slice_names [lmap slice $slices {get_full_name $slice}]
if {$level eq "top" && [llength $slices] == 0} {
  error "flat: the top holds no alkes_slice instance"
}
if {$level eq "top" && [info exists ::env(FLAT_STITCHED_SPEF)]} {
  set spef_files [list $::env(FLAT_STITCHED_SPEF)]
} elseif {$level eq "top"} {
  set spef_files [list $::env(FLAT_SLICE_SPEF) $::env(FLAT_TOP_SPEF)]
} else {
  set spef_files [list $::env(FLAT_SLICE_SPEF)]
}
foreach spef $spef_files {
  if {![file exists $spef]} {
    error "flat: parasitics $spef not found"
  }
}
if {$level eq "top" && ![info exists ::env(FLAT_STITCHED_SPEF)]} {
  foreach slice $slice_names {
    puts "flat: reading $::env(FLAT_SLICE_SPEF) into $slice"
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
  puts "flat: reading $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  puts "flat: reading [lindex $spef_files 0]"
  read_spef [lindex $spef_files 0]
}

# Count the loaded nets without parasitics. A driver with no net or no load (the tree
# builder's dummy loads, unused SRAM outputs) has nothing to annotate and is left out.
# A load listed under a partly annotated driver that lies across a slice's edge is
# counted apart, since only the per-instance reading leaves such loads out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set boundary 0
set section ""
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^\s*$} $line]} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section full
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      error "flat: annotation report names $driver, which is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$section eq "full" && $net ne "" && $net ne "NULL"
        && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated "full $driver"
    }
  } elseif {$section eq "partial" && $driver ne "" && [regexp {^  (\S+)$} $line -> load]} {
    set driver_side [lindex [split $driver /] 0]
    set load_side [lindex [split $load /] 0]
    set driver_side [expr {$driver_side in $slice_names ? $driver_side : "top"}]
    set load_side [expr {$load_side in $slice_names ? $load_side : "top"}]
    if {$driver_side ne $load_side} {
      incr boundary
    } elseif {[lsearch -exact $unannotated "partial $driver"] < 0} {
      lappend unannotated "partial $driver"
    }
  } else {
    error "flat: unparsed line in the annotation report: $line"
  }
}
puts "flat: [llength $unannotated] loaded nets without full parasitics, $boundary loads across a slice's edge left out"
