# ---------------------------------------------------------------------------
# route.tcl : global route, repair on its wires, detailed route
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/route
file mkdir $report_dir

open_stage 4_cts $timing_corners
set_thread_count $threads
set_dont_use $dont_use
set_routing

# Global route
# Overflow is reported rather than fatal: the detailed route and its check
# decide.
file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations $route_iterations \
  -congestion_report_file $report_dir/congestion.rpt
report_overflow $report_dir/congestion.rpt $report_dir/overflow.rpt
estimate_parasitics -global_routing
report_corner_slacks $report_dir/slacks_global.rpt $timing_corners

# Repair on global routes
# A level either routes the changed nets again within the routes it has, or
# routes every net again behind the repair, which spreads the wires of the
# cells that the repair resized.
if {[llength $route_repairs] > 0} {
  if {$route_again eq "incremental"} {
    global_route -start_incremental
  }
  if {"design" in $route_repairs} {
    repair_design
  }
  if {"setup" in $route_repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $route_repairs} {
    repair_hold
  }
  detailed_placement
  if {$route_again eq "incremental"} {
    global_route -end_incremental
  } else {
    global_route -allow_congestion -congestion_iterations $route_iterations \
      -congestion_report_file $report_dir/congestion.rpt
    report_overflow $report_dir/congestion.rpt $report_dir/overflow_repaired.rpt
  }
  estimate_parasitics -global_routing
  report_corner_slacks $report_dir/slacks_repaired.rpt $timing_corners
}

# Detailed route
# A route that stops short of zero markers is taken up again with another
# seed, which lets the router work on the same layout anew.
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
for {set retry 1} {$retry <= $route_retries && [drc_markers $report_dir/drc.rpt] > 0} {incr retry} {
  puts "detailed route: [drc_markers $report_dir/drc.rpt] markers, retry $retry"
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1 -or_seed $retry
}
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]
puts "antenna check: $antenna_faults nets"

report_design_area
save_stage 5_route
