# ---------------------------------------------------------------------------
# flat_design.tcl : both levels loaded flat for timing
# ---------------------------------------------------------------------------

# The caller sets flat_corner, flat_sdc and flat_hooks before sourcing.
set repository [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
  source $file
}
source $repository/flow/$design/setup.tcl
set corner $flat_corner

# Both levels' final netlists, linked from Liberty alone with their
# hierarchy, and each partition copy with its own parasitics. The
# partition's Liberty view is not read, so that its instances take the
# netlist's module. One corner is loaded, because a generated clock's
# latency mixes corners when several are.
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
define_corners $corner
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*]] 0]
  }
}
foreach sram [list $data_sram $tag_sram] {
  read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design

# Parasitics
read_spef $::env(TOP_SPEF)
set copies {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend copies [get_full_name $cell]
  }
}
if {[llength $copies] == 0} {
  error "no instance of $partition in $design"
}
foreach copy [lsort $copies] {
  read_spef -path $copy $::env(PARTITION_SPEF)
}

# Constraints and hooks
# Port budgets count from the mean clock arrival, or from the clock's source
# where the caller sets flat_source_budgets, so that two designs with other
# registers can be timed against the same budgets.
set ::clock_tree_built [expr {![info exists flat_source_budgets] || !$flat_source_budgets}]
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
foreach hook $flat_hooks {
  source $hook
}
