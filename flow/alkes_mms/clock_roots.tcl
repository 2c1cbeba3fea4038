# Clock roots of the top

# Return the instance that drives a net, or an empty string.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return 1 when a net reaches the named top-level port.
proc net_has_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  return 0
}

# Find the test clock muxes: one per column that drives the slice clock pins,
# the core root fed by clk and the APB root fed by apb_pclk.
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "alkes_slice"} {
      continue
    }
    regexp {u_slice_(\d)$} [$inst getName] -> index
    set mux [net_driver [[$inst findITerm clk] getNet]]
    if {$mux eq ""} {
      error "no driver on the clock pin of [$inst getName]"
    }
    dict set roots column[expr {$index / 2}] $mux
  }
  set columns [lmap key [dict keys $roots] {dict get $roots $key}]
  foreach inst [$block getInsts] {
    if {![string match AO22* [[$inst getMaster] getName]] || $inst in $columns} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      if {[net_has_port $net apb_pclk]} {
        dict set roots apb $inst
      } elseif {[net_has_port $net clk]} {
        dict set roots core $inst
      }
    }
  }
  foreach key {column0 column1 column2 column3 core apb} {
    if {![dict exists $roots $key]} {
      error "clock root $key not found"
    }
  }
  return $roots
}

# Place a standard cell at a point, on the nearest legal site, and fix it there.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$px < [$box xMin] || $px > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row at $x $y for [$inst getName]"
  }
  lassign [$best getOrigin] row_x row_y
  set site_width [[$best getSite] getWidth]
  set column [expr {round(double($px - $row_x) / $site_width)}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {$row_x + $column * $site_width}] $row_y

  # Step east, a site at a time, off any fixed or locked cell of the row (a well tap)
  set fixed {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] in {FIXED FIRM LOCKED}} {
      set other_box [$other getBBox]
      if {[$other_box yMin] < $row_y + [[$best getSite] getHeight] && [$other_box yMax] > $row_y} {
        lappend fixed $other_box
      }
    }
  }
  for {set step 0} {$step < 100} {incr step} {
    set box [$inst getBBox]
    set overlap 0
    foreach other_box $fixed {
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set overlap 1
        break
      }
    }
    if {!$overlap} {
      break
    }
    incr column
    $inst setLocation [expr {$row_x + $column * $site_width}] $row_y
  }
  if {$overlap} {
    error "no free site near $x $y for [$inst getName]"
  }
  $inst setPlacementStatus FIRM
}
