# ---------------------------------------------------------------------------
# eco.tcl : repair rounds on the routed database
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/eco
file mkdir $report_dir

open_stage 5_route $timing_corners
set_thread_count $threads
set_dont_use [expr {[info exists eco_dont_use] ? $eco_dont_use : $dont_use}]
set_routing

# Extracted timing before the round
extract_for_timing $report_dir/route.spef
report_corner_slacks $report_dir/slacks_before.rpt $timing_corners

# Repair rounds
# A level may hand its first rounds to the router's own repair, given as a
# hook by make, which routes and extracts after each round and undoes a
# round that loses. The rounds of the flow follow; each reroutes only the
# nets that it changed.
set routed_hook [expr {$routed_repair && [info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""}]
if {$routed_hook} {
  source $::env(ROUTED_REPAIR)
  extract_for_timing $report_dir/eco.spef
}
# Electrical rounds lift the case analysis of scan_en and scan_mode: under
# it the extraction prices their nets roughly, and sign-off counted 168 slew
# faults at SS where the flow counted one. Lifted, eight rounds left none
# that sign-off counts.
if {"electrical" in $eco_repairs} {
  lift_case_ports
  extract_for_timing $report_dir/eco_lifted.spef
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {![eco_round $report_dir $timing_corners $round]} {
    break
  }
  extract_for_timing $report_dir/eco_$round.spef
}

# Faults that the rounds leave lie on nets whose wires go round the crowded
# gaps between the SRAMs, where each round's buffer halfway is moved away
# again. The driver of each such net takes the strongest buffer of the
# electrical buffer's kind, and those nets are routed again from scratch.
if {"electrical" in $eco_repairs && [electrical_faults] > 0} {
  set block [ord::get_db_block]
  lassign [drive_of $electrical_buffer] family drive fast flavor
  set last_buffer $electrical_buffer
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [drive_of [$master getName]]
      if {[lindex $other 0] eq $family && [lindex $other 3] eq $flavor && [lindex $other 1] > $drive} {
        set last_buffer [$master getName]
        set drive [lindex $other 1]
      }
    }
  }
  set nets {}
  foreach kind {-max_slew -max_capacitance} {
    with_output_to_variable text [list report_check_types $kind -violators -format end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin_name]} {
        set iterm [find_iterm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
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
  foreach name [dict keys $nets] {
    set driver [net_driver [$block findNet $name]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      puts "last electrical repair: $name left as it is"
      continue
    }
    replace_cell [sta::db_inst_to_sta $driver] [get_lib_cells $last_buffer]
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
  puts "last electrical repair: [llength $swapped] drivers to $last_buffer, [electrical_faults] faults left"
}
if {"electrical" in $eco_repairs} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Setup that the flow's rounds leave short gets the router's rounds once
# more, which keep only what gains.
lassign [corner_slacks max [lindex $timing_corners 0]] setup_worst
if {$routed_hook && $setup_worst ne "none" && $setup_worst < 0} {
  puts "setup $setup_worst ps after the flow's rounds: the router's rounds again"
  source $::env(ROUTED_REPAIR)
  extract_for_timing $report_dir/eco_last.spef
  puts "electrical faults after the router's last rounds: [electrical_faults]"
}

report_corner_slacks $report_dir/slacks_after.rpt $timing_corners
report_design_area
save_stage 5_eco
