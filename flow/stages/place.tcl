# ---------------------------------------------------------------------------
# place.tcl : global and detailed placement with scan chains
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/place
file mkdir $report_dir

open_stage 2_floorplan
set_thread_count $threads
set_dont_use $dont_use
set_routing 0

# First placement
# A port band under the partition row is kept for the network ports'
# buffers: logic stays out of it while the placer spreads the cells.
set band_blockages {}
if {[info exists port_band_halo]} {
  set band_blockages [block_placement [port_band_boxes $partition $port_band_halo]]
}
global_placement -timing_driven -density $place_density
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# Scan chains by location
stitch_scan_chains $scan_chains $scan_exit $scan_clock_order $lockup_flavor $scan_bin $report_dir/scan_chains.rpt
global_connect

# Port buffers
# Every input and output that switches gets a buffer beside its pin, so that
# the pin's load and drive do not depend on the logic behind it. Nets that
# join a port straight to a partition pin are left to the partition, which
# buffers the pin and repairs its hold.
foreach pattern $partition_owned_ports {
  set_dont_touch [get_nets -of_objects [get_ports $pattern]]
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The network ports' buffers take the port band, and no other cell does.
if {[info exists port_band_halo]} {
  set fenced [fence_port_buffers port_band [port_band_boxes $partition $port_band_halo] $network_ports]
  puts "port band: $fenced buffers"
}

# Ports held by case analysis in the functional constraints, such as
# scan_en, are passed over by buffer_ports, so their pin buffers are
# inserted by name; repair then builds their trees. scan_en's buffer is a
# delay cell, because the shift mode checks hold from a scan_en that may
# change at the clock edge and the functional repair does not see those
# paths.
foreach {port cell} $case_port_buffers {
  insert_buffer -buffer_cell $cell -net $port -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
}

# Repair and legalize
# The repair leaves the loads of a net under case analysis alone, so the
# case analysis on the ports with pin buffers is lifted while it runs, and
# their nets get buffer trees. The constraints are read again behind it.
lift_case_ports
estimate_parasitics -placement
repair_design {*}$place_repair_options
read_sdc $sdc_file
detailed_placement

# Setup at the slow corner with ideal clocks, so that the tree starts from
# paths that meet
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Supply nets joined from rails to pins
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
report_path_groups $report_dir/path_groups.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $report_dir/setup_paths.rpt
report_cell_flavors $report_dir/flavors.rpt
report_design_area
save_stage 3_place
