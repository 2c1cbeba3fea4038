# Slice views for the top

set corner $::env(VIEW_CORNER)
set results $::env(SLICE_WORK)/results/asap7/alkes_slice/base

# Take the slice flow's newest database, from its floorplan onwards
set database ""
foreach stage {6_final 5_route 4_cts 3_place 2_floorplan} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
    break
  }
}
if {$database eq ""} {
  error "no slice database under $results"
}
puts "Writing $corner views from $database"

# Read this corner's libraries alone, so the model holds no other corner's delays
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# Read the constraints without port drivers, which write_timing_model would count into every arc.
# With a tree, the clocks are propagated, as in the slice flow after its tree.
set has_tree [regexp {(4_cts|5_route|6_final)\.odb$} $database]
set ::clock_tree_built $has_tree
set ::env(SIGNOFF_MODE) func
set ::env(SLICE_VIEW_NO_DRIVERS) 1
read_sdc $::env(SLICE_SDC)

# Leave scan_en free, which func holds at 0, so that the model carries the enable's setup
# and hold arcs and the scan inputs' arcs through the flops' scan inputs. The top's test
# modes time those paths through the model; in func the top holds scan_en at 0 itself.
unset_case_analysis [get_ports scan_en]

# Give the model the slice's wire delays: extracted once routed, estimated before
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "Parasitics read from $spef"
} elseif {[string match *5_route* $database] || [string match *6_final* $database]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "Parasitics extracted with $::env(RCX_RULES)"
} elseif {![string match *2_floorplan* $database]} {
  estimate_parasitics -placement
  puts "Parasitics estimated from the placement"
}

file mkdir $::env(SLICE_VIEWS)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/alkes_slice.lef
}
set view $::env(SLICE_VIEWS)/alkes_slice_$corner.lib
write_timing_model -library_name alkes_slice_$corner $view

# Before the slice has a clock tree, its bare clock net reads as over 1 ns of latency and
# 1.5 pF on the pin. Give such a model the planned insertion and one buffer's load instead.
if {!$has_tree} {
  set planned_insertion 300
  set buffer_load 1.0
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set clock_start [string first {pin("clk")} $text]
  set clock_end [string first {pin(} $text [expr {$clock_start + 1}]]
  set clock_pin [string range $text $clock_start [expr {$clock_end - 1}]]
  regsub -all {values\("[-0-9.]+"\)} $clock_pin "values(\"$planned_insertion\")" clock_pin
  regsub {capacitance : [0-9.]+;} $clock_pin "capacitance : $buffer_load;" clock_pin
  set text [string replace $text $clock_start [expr {$clock_end - 1}] $clock_pin]
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "Clock pin set to the planned $planned_insertion ps insertion, since $database has no tree"
}
# Limit the edge at every data input. The model's setup and hold checks are single values,
# taken at an ideal input edge, so nothing held the top's wires to the slices. On route-11
# the lookup broadcast reached slice 6 with a 794 ps edge, which flat timing read as 75 ps
# of setup lost inside the slice and sign-off's reading of the view did not see.
set input_transition $::env(SLICE_INPUT_TRANSITION)
set channel [open $view r]
set lines [split [read $channel] "\n"]
close $channel
set limited {}
set pin_name ""
set limit_count 0
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin_name $name
  } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin_name ne "clk"} {
    lappend limited "${indent}max_transition : $input_transition;"
    incr limit_count
  }
}
set channel [open $view w]
puts -nonewline $channel [join $limited "\n"]
close $channel
puts "Input edge limited to $input_transition ps on $limit_count pins"

puts "Views written to $::env(SLICE_VIEWS)"
