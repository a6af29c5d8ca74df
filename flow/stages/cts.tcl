# ---------------------------------------------------------------------------
# cts.tcl : clock trees and timing repair behind them
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/cts
file mkdir $report_dir

open_stage 3_place $timing_corners
set_thread_count $threads
set_dont_use $dont_use
set_routing

# Trees, as the level builds them
# The clock cells are SLVT, which repairs may not take: they are freed for
# the trees alone.
unset_dont_use [get_lib_cells $clock_cells]
source $flow_dir/$design/clock.tcl
set_dont_use [get_lib_cells $clock_cells]
detailed_placement

# Constraints again, with port budgets counted from the trees
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_scan_enable_nets
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_slacks $report_dir/slacks.rpt $timing_corners
report_path_groups $report_dir/path_groups.rpt
report_clock_latency > $report_dir/clock_latency.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -scene FF > $report_dir/hold_paths.rpt
report_cell_flavors $report_dir/flavors.rpt
report_design_area
save_stage 4_cts
