# ---------------------------------------------------------------------------
# utilization.tcl : final utilization and SLVT share of a level
# ---------------------------------------------------------------------------

set repository [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
  source $file
}
source $repository/flow/$design/setup.tcl

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

array set target_utilization {rma_port 0.58 meaux_rma 0.52}
set slvt_share_limit 0.25

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

read_physical_views
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Utilization: cells, taps and SRAMs over the core outside the partitions,
# without fill
set partition_cell [expr {[info exists partition] ? $partition : ""}]
set cell_area 0.0
set partition_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_cell} {
    set partition_area [expr {$partition_area + [master_area $master]}]
  } elseif {[$master isFiller]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set free_area [expr {[inset_core_area $core_margin] - $partition_area}]
if {$free_area <= 0 || $cell_area <= 0} {
  error "no core area or no cells in $::env(CHECK_DEF)"
}
set utilization [expr {$cell_area / $free_area}]
# The target is judged on the placed design, before the tree and hold
# repair. A later stage's figure is reported beside it.
set target $target_utilization($design)
set figure [format "%.1f%% of %.0f um2 (%.0f um2 of cells, taps and macros; %d fill cells left out), target %.0f%%" \
              [expr {100 * $utilization}] $free_area $cell_area $fill_count [expr {100 * $target}]]
if {[info exists ::env(REPORTED_STAGE)]} {
  puts "INFO utilization at $::env(REPORTED_STAGE), not judged: $figure"
} else {
  verdict [expr {$utilization <= $target}] utilization $figure
}

# Threshold voltage shares of the logic cells
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {[logic_instance $inst] && [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr counts $flavor
    incr total
  }
}
if {$total == 0} {
  error "no logic cells in $::env(CHECK_DEF)"
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set shares [lmap flavor [lsort [dict keys $counts]] {format "%s %.1f%%" $flavor [expr {100.0 * [dict get $counts $flavor] / $total}]}]
verdict [expr {double($slvt) / $total <= $slvt_share_limit}] slvt_share \
  [format "%d of %d logic cells are SLVT (%s), limit %.0f%%" $slvt $total [join $shares ", "] [expr {100 * $slvt_share_limit}]]

puts "utilization_check $design: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
