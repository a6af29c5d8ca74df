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
if {$routed_repair && [info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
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

# Faults that the rounds leave: their drivers at full strength, their nets
# routed anew
if {"electrical" in $eco_repairs && [electrical_faults] > 0} {
  last_electrical_repair $electrical_buffer $report_dir
}
if {"electrical" in $eco_repairs} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

report_corner_slacks $report_dir/slacks_after.rpt $timing_corners
report_design_area
save_stage 5_eco
