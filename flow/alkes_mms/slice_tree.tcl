# The slice's own clock insertion, early and late, from its timing view: the smallest
# min_clock_tree_path and the largest max_clock_tree_path of its clk pin, in ps.
proc slice_clock_tree {lib_path} {
  set view [open $lib_path r]
  set text [read $view]
  close $view
  set clock_start [string first {pin("clk")} $text]
  if {$clock_start < 0} {
    error "no clk pin in $lib_path"
  }
  set clock_pin [string range $text $clock_start [string first {pin(} $text [expr {$clock_start + 1}]]]
  set tree {}
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;(.*?)\}\\s*\}" $clock_pin -> arc]} {
      error "no ${side}_clock_tree_path on the clk pin of $lib_path"
    }
    set values [regexp -all -inline {values\("([-0-9.]+)"\)} $arc]
    lappend tree [tcl::mathfunc::$side {*}[lmap {whole value} $values {set value}]]
  }
  return $tree
}
