# ---------------------------------------------------------------------------
# floorplan.tcl : netlist to floorplan database
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/floorplan
file mkdir $report_dir

read_libraries
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file

source $flow_dir/$design/floorplan.tcl

# Scan flops
set swapped [swap_scan_flops $scan_enable $scan_keep $report_dir/unscanned.rpt]
puts "scan: $swapped flops swapped"
global_connect

report_design_area
save_stage 2_floorplan
