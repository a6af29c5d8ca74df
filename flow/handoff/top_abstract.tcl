# ---------------------------------------------------------------------------
# top_abstract.tcl : LEF abstract of the routed top level
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl

read_db $build_dir/6_final.odb

# Shapes are merged rather than every layer blocked over the die, which
# would also close the notch.
write_abstract_lef $::env(VIEW_LEF)
