# ---------------------------------------------------------------------------
# utilization_faults.tcl : final level with too much area and SLVT
# ---------------------------------------------------------------------------

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
  source $file
}
source $repository/flow/$design/setup.tcl
set case_dir $build_dir/check
file mkdir $case_dir

read_physical_views
read_def $build_dir/6_final.def
set block [ord::get_db_block]
set db [ord::get_db]

# Each fault names the check item that must fail on it.
set expected {}

# Every third logic cell swapped to its SLVT twin
set index 0
foreach inst [$block getInsts] {
  if {![logic_instance $inst]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[incr index] % 3 == 0 && [regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
lappend expected slvt_share

# A tenth of the core area in extra buffers, stacked at the core's corner
set core [$block getCoreArea]
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set count [expr {int(0.1 * [inset_core_area $core_margin] / [master_area $buffer])}]
for {set copy 0} {$copy < $count} {incr copy} {
  set inst [odb::dbInst_create $block $buffer fault_buffer_$copy]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
lappend expected utilization

write_def $case_dir/utilization_faults.def
set out [open $case_dir/utilization_faults.expected w]
puts $out [join $expected "\n"]
close $out
