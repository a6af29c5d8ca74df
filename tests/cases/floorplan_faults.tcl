# ---------------------------------------------------------------------------
# floorplan_faults.tcl : placed level with known floorplan faults
# ---------------------------------------------------------------------------

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
  source $file
}
source $repository/flow/$design/setup.tcl
set case_dir $build_dir/check
file mkdir $case_dir

read_physical_views
read_def $build_dir/3_place.def
set block [ord::get_db_block]
set die [$block getDieArea]

# Each fault names the check item that must fail on it.
set expected {}

proc move_pin {name x y} {
  foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set dx [expr {[to_dbu $x] - ([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {[to_dbu $y] - ([$box yMin] + [$box yMax]) / 2}]
      set layer [$box getTechLayer]
      set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
  odb::dbBox_create $pin $layer {*}$corners
  $pin setPlacementStatus FIRM
}

# A flop whose scan input is cut from the chain
proc cut_scan_input {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      return
    }
  }
}

# A cell moved onto a keep-out
proc move_some_cell {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]]} {
      $inst setLocation [to_dbu $x] [to_dbu $y]
      return
    }
  }
}

if {$design eq "rma_port"} {
  move_pin {net_in_data[5]} 20.0 [expr {[to_microns [$die yMax]] - 0.05}]
  lappend expected "pins:bottom"
  cut_scan_input
  lappend expected scan_chains
  move_some_cell 0.2 40.0
  lappend expected keep_outs
} else {
  set sram [lindex [instances_of $data_sram] 2]
  set corner [$sram getLocation]
  $sram setPlacementStatus PLACED
  $sram setOrient R0
  $sram setLocation {*}$corner
  lappend expected bank_columns
  set partitions [instances_of $partition]
  move_some_cell [expr {[lindex [instance_box [lindex $partitions 1]] 2] + 2.0}] 40.0
  lappend expected keep_outs
  move_pin {evt_data[3]} 0.05 60.0
  lappend expected "pins:notch"
  # A logic cell in the port band, under partition 0
  foreach inst [$block getInsts] {
    if {[string match NAND2x* [[$inst getMaster] getName]]} {
      $inst setLocation [to_dbu [expr {[lindex [instance_box [lindex $partitions 0]] 0] + 5.0}]] [to_dbu 1.08]
      break
    }
  }
  lappend expected port_band
}

write_def $case_dir/faults.def
set out [open $case_dir/faults.expected w]
puts $out [join $expected "\n"]
close $out
