# ---------------------------------------------------------------------------
# eco.tcl : top level repair round on the routed database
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
set_dont_use $dont_use
set_routing

# Extracted timing before the round
extract_for_timing $report_dir/route.spef
report_corner_slacks $report_dir/slacks_before.rpt $timing_corners

# Repair rounds
# A round reroutes only the nets that it changed; two rounds are enough
# for the few hold ends that extraction moves.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {![eco_round $report_dir $timing_corners $round]} {
    break
  }
  extract_for_timing $report_dir/eco_$round.spef
}

report_corner_slacks $report_dir/slacks_after.rpt $timing_corners
report_design_area
save_stage 5_eco
