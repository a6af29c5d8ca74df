# ---------------------------------------------------------------------------
# top_model.tcl : top level timing model of one corner
# ---------------------------------------------------------------------------

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set views_dir  $::env(VIEWS_DIR)
file mkdir $views_dir

# The model is taken from both levels' routed netlists and parasitics, so
# that it rests on the routed partition and not on its views. One corner a
# session, as for the partition's views.
set flat_corner $::env(VIEW_CORNER)
set flat_sdc    $::env(SDC)
set flat_hooks  {}
source $repository/tests/flat_design.tcl

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
