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

# Instance and pin of a pin name as the timer prints it, in the database
proc find_iterm {pin_name} {
  set block [ord::get_db_block]
  set cut [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

# Drive strength in a cell's name: x2, x1p5, xp67, x12f
proc drive_of {master_name} {
  if {![regexp {^(.+)x(p?)([0-9]+)(?:p([0-9]+))?(f?)_ASAP7_75t_([A-Z]+)$} $master_name -> family fraction whole part fast vt]} {
    return ""
  }
  set drive [expr {$fraction eq "p" ? "0.$whole" : ($part eq "" ? $whole : "$whole.$part")}]
  return [list $family $drive $fast $vt]
}

# The next stronger cell of the same function and threshold voltage that
# the repairs may use, or an empty string
proc stronger_master {master} {
  global dont_use
  set own [drive_of [$master getName]]
  if {$own eq ""} {
    return ""
  }
  lassign $own family drive fast vt
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_of $name]
      if {$other eq "" || [lindex $other 0] ne $family || [lindex $other 3] ne $vt} {
        continue
      }
      set other_drive [lindex $other 1]
      if {$other_drive <= $drive || $other_drive >= $best_drive} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      if {[lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set best $candidate
      set best_drive $other_drive
    }
  }
  return $best
}

# Pins over a slew or load limit, by net name
proc electrical_fault_pins {} {
  set faults {}
  foreach kind {-max_slew -max_capacitance} {
    with_output_to_variable text [list report_check_types $kind -violators -format end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
        set iterm [find_iterm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          puts "electrical: $pin_name not found, left as it is"
          continue
        }
        dict lappend faults [[$iterm getNet] getName] $iterm
      }
    }
  }
  return $faults
}

# Slew and load faults mended at their drivers
# The driver of each net that breaks a limit takes the next stronger cell
# of its kind. A net whose driver has none, a register for instance, or
# whose driver was sized up in an earlier round and still fails, gets a
# buffer halfway to the loads that break the limit, which drives them.
proc mend_electrical_faults {buffer_cell} {
  global electrical_sized
  set faults [electrical_fault_pins]

  set resized 0
  set buffered 0
  set index 0
  dict for {net_name iterms} $faults {
    set net [[ord::get_db_block] findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "electrical: $net_name has no cell driving it, left as it is"
      continue
    }
    set inst [$driver getInst]
    set master [stronger_master [$inst getMaster]]
    if {$master ne "" && ![$inst isDoNotTouch] && ![info exists electrical_sized($net_name)]} {
      replace_cell [sta::db_inst_to_sta $inst] [get_lib_cells [$master getName]]
      set electrical_sized($net_name) 1
      incr resized
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    set loads {}
    foreach iterm [lsort -unique $iterms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set all_loads [expr {[llength $loads] == 0}]
    if {$all_loads} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set load_x [expr {$load_x + double($x) / [llength $loads]}]
      set load_y [expr {$load_y + double($y) / [llength $loads]}]
    }
    set location [list [to_microns [expr {($driver_x + $load_x) / 2}]] [to_microns [expr {($driver_y + $load_y) / 2}]]]
    if {$all_loads} {
      insert_buffer -buffer_cell $buffer_cell -net [sta::db_net_to_sta $net] -location $location \
        -buffer_name electrical_buffer_$index -net_name electrical_net_$index
    } else {
      set pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
        -buffer_name electrical_buffer_$index -net_name electrical_net_$index
    }
    incr index
    incr buffered
  }
  puts "electrical: [dict size $faults] nets, $resized drivers resized, $buffered buffers"
}

# Clock pins of cells over a slew target at the timing corner, macros aside
proc clock_pin_slew_faults {limit} {
  set faults {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      lappend faults [find_iterm [get_property $pin full_name]]
    }
  }
  return $faults
}

# Nets of those clock pins whose drivers are not yet sized up
proc clock_slew_nets {limit} {
  global electrical_sized
  set nets {}
  foreach iterm [clock_pin_slew_faults $limit] {
    set name [[$iterm getNet] getName]
    if {![info exists electrical_sized(clock:$name)]} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# The next stronger clock cell of the same kind and threshold voltage
proc stronger_clock_master {master} {
  global clock_cells
  set own [drive_of [$master getName]]
  if {$own eq ""} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach name $clock_cells {
    set other [drive_of $name]
    if {[lindex $other 0] ne [lindex $own 0] || [lindex $other 3] ne [lindex $own 3]} {
      continue
    }
    if {[lindex $other 1] > [lindex $own 1] && [lindex $other 1] < $best_drive} {
      set best [[ord::get_db] findMaster $name]
      set best_drive [lindex $other 1]
    }
  }
  return $best
}

# Each clock net whose register pins break the slew target gets the next
# stronger clock cell as its driver, once.
proc mend_clock_pin_slews {limit} {
  global electrical_sized
  set resized 0
  set nets [clock_slew_nets $limit]
  foreach name $nets {
    set driver [net_driver [[ord::get_db_block] findNet $name]]
    set electrical_sized(clock:$name) 1
    set master [expr {$driver eq "NULL" ? "" : [stronger_clock_master [$driver getMaster]]}]
    if {$master eq "" || [$driver isDoNotTouch]} {
      puts "clock pin slew: $name left as it is"
      continue
    }
    replace_cell [sta::db_inst_to_sta $driver] [get_lib_cells [$master getName]]
    incr resized
  }
  puts "clock pin slew: [llength $nets] nets over $limit ps, $resized drivers resized"
}

# One repair round on the routed database
# Cells move only where a repair put or resized them; the wires of the
# nets that changed are routed again.
proc eco_round {report_dir corners round} {
  global setup_margin eco_repairs electrical_buffer

  lassign [corner_slacks max [lindex $corners 0]] setup_worst
  set hold_worst 1e30
  foreach scene $corners {
    lassign [corner_slacks min $scene] worst
    if {$worst ne "none"} {
      set hold_worst [expr {min($hold_worst, $worst)}]
    }
  }
  set electrical [electrical_faults]
  set clock_nets {}
  if {[info exists ::clock_pin_slew]} {
    set clock_nets [clock_slew_nets $::clock_pin_slew]
  }
  puts [format "eco round %d: setup %s ps, hold %s ps, %d electrical faults, %d clock nets over the pin slew target" \
          $round $setup_worst $hold_worst $electrical [llength $clock_nets]]
  # The rounds end once nothing that the level repairs is left.
  set left 0
  if {"setup" in $eco_repairs && $setup_worst ne "none" && $setup_worst < 0} {
    set left 1
  }
  if {"hold" in $eco_repairs && $hold_worst < 0} {
    set left 1
  }
  if {[llength [lsearch -all -inline -regexp $eco_repairs {^(design|electrical)$}]] > 0 && $electrical > 0} {
    set left 1
  }
  if {"electrical" in $eco_repairs && [llength $clock_nets] > 0} {
    set left 1
  }
  if {!$left} {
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
  if {"electrical" in $eco_repairs} {
    mend_electrical_faults $electrical_buffer
    if {[llength $clock_nets] > 0} {
      mend_clock_pin_slews $::clock_pin_slew
    }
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

# Last electrical repair
# Faults that the rounds leave lie on nets whose wires go round the crowded
# gaps between the SRAMs, where each round's buffer halfway is moved away
# again. The driver of each such net takes the strongest buffer of the
# electrical buffer's kind, and those nets are routed again from scratch.
proc last_electrical_repair {buffer_cell report_dir} {
  set block [ord::get_db_block]
  lassign [drive_of $buffer_cell] family drive fast flavor
  set strongest $buffer_cell
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [drive_of [$master getName]]
      if {[lindex $other 0] eq $family && [lindex $other 3] eq $flavor && [lindex $other 1] > $drive} {
        set strongest [$master getName]
        set drive [lindex $other 1]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set swapped {}
  foreach name [dict keys [electrical_fault_pins]] {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      puts "last electrical repair: $name left as it is"
      continue
    }
    replace_cell [sta::db_inst_to_sta $driver] [get_lib_cells $strongest]
    $driver setPlacementStatus PLACED
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend swapped $name
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_eco_last.rpt -verbose 1
  extract_for_timing $report_dir/eco_last_electrical.spef
  puts "last electrical repair: [llength $swapped] drivers to $strongest, [electrical_faults] faults left"
}
