# ---------------------------------------------------------------------------
# finish.tcl : fill, final database, netlist, parasitics and reports
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/final
file mkdir $report_dir

# The stage before: the ECO's, or the partition clock balance's where the
# level has one (make passes it)
open_stage $::env(FINISH_FROM) $timing_corners
set_thread_count $threads

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Fences guide placement and the repairs behind it, and the final database
# carries none: sign-off's legality check, reading the clock generator's
# fence over rows that start at the port band, counted all of its cells
# outside it in a trial, although each stands inside its box and the check
# above passed. Cells stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
check_placement -verbose

# Final database
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $build_dir/6_final.v
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final_timing.v

# Checks of the routed layout
drt::check_drc -output_file $report_dir/drc.rpt
set drc_faults [drc_markers $report_dir/drc.rpt]
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $report_dir/antenna.rpt]

# Timing on extracted wires
extract_for_timing $build_dir/6_final.spef
report_corner_slacks $report_dir/slacks.rpt $timing_corners
report_path_groups $report_dir/path_groups.rpt
report_clock_latency > $report_dir/clock_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -scene FF > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_cell_flavors $report_dir/flavors.rpt

set out [open $report_dir/checks.rpt w]
puts $out [format "%-16s %8s" check faults]
puts $out [format "%-16s %8d" drc $drc_faults]
puts $out [format "%-16s %8d" wiring $wiring_faults]
puts $out [format "%-16s %8d" antenna $antenna_faults]
puts $out [format "%-16s %8d" electrical [electrical_faults]]
close $out
report_design_area
