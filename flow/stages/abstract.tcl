# ---------------------------------------------------------------------------
# abstract.tcl : partition abstract and timing view of one corner
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set stage     $::env(VIEW_STAGE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output.
set ::timing_views 1
open_stage $stage

# Timing view from extracted wires once routed, else from placed ones
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# The abstract does not depend on the corner, so the slow session alone
# writes it.
if {$corner ne "SS"} {
  exit
}

# The partition owns every layer up to its top signal layer, routed or not
# yet, so the top must not take M3 or M4 over it while they are still empty.
set die [[ord::get_db_block] getDieArea]
block_routing [list 0 0 [to_microns [$die xMax]] [to_microns [$die yMax]]] [routing_layers_up_to [lindex $signal_layers 1]]

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
