# ---------------------------------------------------------------------------
# routed_repair.tcl : laypnr's repair rounds on a routed level
# ---------------------------------------------------------------------------

# Sourced by flow/stages/eco.tcl where a level sets routed_repair. The
# session holds the routed database with extracted parasitics; each round
# of repair_routed_timing routes and extracts again and is undone if it
# loses. Hold repair takes the delay cells, which stay barred elsewhere.
set hold_lib_cells [get_lib_cells $hold_cells]
unset_dont_use $hold_lib_cells
repair_routed_timing -rounds $routed_repair_rounds \
  -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -output_drc $report_dir/drc_eco.rpt]
set_dont_use $hold_lib_cells
