# ---------------------------------------------------------------------------
# ir_estimate.tcl : static drop of one supply net, for comparing grids
# ---------------------------------------------------------------------------
#
# An estimate for judging a power grid on a floorplan or a routed level, in
# seconds: it is no sign-off figure. The net is fed at its own pins (their
# shapes become sources), layer resistances are the technology LEF's, and
# the power comes from two places:
#   MACRO_POWER     pairs of master name and watts, for each instance of it
#                   (SRAMs with their estimate, partitions with their run's)
#   INSTANCE_POWER  optional table of instance powers with a header line and
#                   the instance name first and the total in watts last, as
#                   sign-off writes in power/instances.tsv; macros keep the
#                   MACRO_POWER figure
# A floorplan has no standard cells, so there the figure shows the macros'
# own share of the drop. Other inputs: IR_ODB, IR_NET, IR_VOLTS (default
# 0.7) and IR_OUT (voltage of each pin, CSV).

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
  error "no net $::env(IR_NET)"
}
set volts [expr {[info exists ::env(IR_VOLTS)] ? $::env(IR_VOLTS) : 0.7}]
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Power of each instance
set macro_power $::env(MACRO_POWER)
set instance_power {}
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
  set table [open $::env(INSTANCE_POWER)]
  gets $table
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set instance_power [lindex $fields 0] [lindex $fields end]
  }
  close $table
}
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $macro_power $master]} {
    set watts [dict get $macro_power $master]
  } elseif {[dict exists $instance_power $name]} {
    set watts [dict get $instance_power $name]
  } else {
    continue
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
}
if {$total == 0} {
  error "no instance has a power"
}

# The pins' shapes become wires, and a pin over all of them the source.
set shapes {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
if {[llength $shapes] == 0} {
  error "net $::env(IR_NET) has no pin to feed it"
}
set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach shape $shapes {
  odb::dbBox_create $source {*}$shape
}
$source setPlacementStatus FIRM
puts [format "ir estimate: %s fed at %d pin shapes, %.2f mW" $::env(IR_NET) [llength $shapes] [expr {1000 * $total}]]
analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
