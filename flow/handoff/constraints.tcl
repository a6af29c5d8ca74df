# ---------------------------------------------------------------------------
# constraints.tcl : one mode's constraints, resolved on the routed layout
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl

# Each port budget is written against the register at the level's mean
# clock arrival, as a reference pin, so that the file stands alone.
open_stage 6_final
write_sdc $::env(SDC_FILE)
