# ---------------------------------------------------------------------------
# eco.tcl : extracted timing and repair rounds on routed wires
# ---------------------------------------------------------------------------

# Parasitics from the routed metal
# The file is written and read back, because only read_spef hands the
# extracted values to the timer with their couplings counted as ground.
# Shorts and opens, which the router's check counts, do not stop it.
proc extract_for_timing {spef_file} {
  global platform

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef_file
  read_spef $spef_file
}

# Slew, capacitance and fanout misses
proc electrical_faults {} {
  set count 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    set text [with_output_to_variable report [list report_check_types $kind -violators -format end]]
    foreach line [split $report "\n"] {
      if {[regexp {\(VIOLATED\)\s*$} $line]} {
        incr count
      }
    }
  }
  return $count
}

# Gcell edges short of tracks in a congestion report of the global router,
# which writes none where no edge is short
proc report_overflow {congestion_file file_name} {
  set edges 0
  set tracks 0
  if {[file exists $congestion_file]} {
    set in [open $congestion_file r]
    foreach line [split [read $in] "\n"] {
      if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
        incr edges
        incr tracks [expr {$usage - $capacity}]
      }
    }
    close $in
  }
  set out [open $file_name w]
  puts $out [format "%-24s %8d" overflow_edges $edges]
  puts $out [format "%-24s %8d" overflow_tracks $tracks]
  close $out
  puts "global route overflow: $tracks tracks on $edges gcell edges"
  return $edges
}

# Markers in a report of the router's checker
proc drc_markers {file_name} {
  set count 0
  set in [open $file_name r]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# One repair round on the routed database
# Cells move only where a repair put or resized them; the wires of the
# nets that changed are routed again.
proc eco_round {report_dir corners round} {
  global setup_margin eco_repairs

  lassign [corner_slacks max [lindex $corners 0]] setup_worst
  set hold_worst 1e30
  foreach scene $corners {
    lassign [corner_slacks min $scene] worst
    if {$worst ne "none"} {
      set hold_worst [expr {min($hold_worst, $worst)}]
    }
  }
  set electrical [electrical_faults]
  puts [format "eco round %d: setup %s ps, hold %s ps, %d electrical faults" $round $setup_worst $hold_worst $electrical]
  if {($setup_worst eq "none" || $setup_worst >= 0) && $hold_worst >= 0 && $electrical == 0} {
    return 0
  }

  # Cells that the repairs leave as they are stay where their wires are:
  # only new and resized cells are legalized.
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {"design" in $eco_repairs} {
    repair_design
  }
  if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $eco_repairs} {
    repair_hold
    repair_scan_enable_nets
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  # A route that stopped short of zero markers leaves the router counting
  # alone on the same layout; a seed of the round's own lets it work again.
  detailed_route -output_drc $report_dir/drc_eco_$round.rpt -verbose 1 -or_seed $round
  return 1
}
