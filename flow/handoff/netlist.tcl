# ---------------------------------------------------------------------------
# netlist.tcl : routed netlist with physical cells and supplies
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl

# Fill, taps and the supply connections of every cell, for LVS
read_db $build_dir/6_final.odb
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
