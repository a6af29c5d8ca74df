# ---------------------------------------------------------------------------
# clocks.tcl : clock arrivals, delay chains and trunk buffers
# ---------------------------------------------------------------------------

# Rising-edge arrival at a register clock pin, midway between early and late
# Returns an empty string where the clock does not reach the pin.
proc clock_pin_arrival {pin clock scene} {
  with_output_to_variable report [list report_arrival -scene $scene $pin]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Clock pins of the registers of a clock whose instance matches a pattern
proc register_clock_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[string match $pattern [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Least, mean and largest arrival over a set of clock pins
proc arrival_spread {pins clock scene} {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "$clock reaches none of the [llength $pins] clock pins given at $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Mean arrival of one clock's registers less that of another's
proc mean_gap {later later_pins earlier earlier_pins scene} {
  return [expr {[lindex [arrival_spread $later_pins $later $scene] 1] - [lindex [arrival_spread $earlier_pins $earlier $scene] 1]}]
}

# Delay buffers right behind a net's driver, one at a time, while a gap
# measured by a command is over half the last buffer's delay. The command
# returns the delay still wanting, in ps. Returns the gaps before and
# after and the buffer count.
proc delay_net {net_name master name_prefix measure} {
  estimate_parasitics -placement
  set gap [uplevel #0 $measure]
  set start_gap $gap
  set step 0.0
  set inserted {}
  while {[llength $inserted] < 40 && $gap > $step / 2} {
    lappend inserted [insert_buffer -buffer_cell $master -net $net_name \
                        -buffer_name ${name_prefix}_[llength $inserted] -net_name ${name_prefix}_[llength $inserted]_net]
    estimate_parasitics -placement
    set new_gap [uplevel #0 $measure]
    set step [expr {$gap - $new_gap}]
    if {$step <= 0} {
      error "a delay buffer on $net_name left the gap at $new_gap ps"
    }
    set gap $new_gap
  }
  foreach inst $inserted {
    set_dont_touch $inst
  }
  return [list $start_gap $gap [llength $inserted]]
}

# Buffer at a place, taking the given loads off its input net
proc place_buffer {master name input_net load_pins location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  foreach iterm $load_pins {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm Y] connect $output
  lassign $location x y
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Cells that drive a pin, back through buffers and inverters to the first
# other cell
proc driver_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $chain] < 8} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend chain $driver
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [pin_net $driver A]
  }
  return $chain
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scripted trunk from a root net to load pins
# Each stage halves the loads, which are taken in the order of their x, and
# its buffer stands at the mean x of the loads that it serves, so that both
# branches of a stage see the same wire. The last stage drives one load.
proc build_trunk {name input_net loads cells y {path ""}} {
  set stage [string length $path]
  set master [lindex $cells $stage]
  set xs [lmap load $loads {lindex [pin_location $load] 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_${stage}_$path]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_${stage}_${path}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu [expr {$x - [to_microns [[$inst getMaster] getWidth]] / 2}]] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set instances [list $inst]
  set nets [list $output]

  if {$stage == [llength $cells] - 1} {
    if {[llength $loads] != 1} {
      error "trunk $name: [llength $loads] loads left for its last stage"
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $output
    return [list $instances $nets]
  }
  set ordered [lsort -real -index 0 [lmap load $loads {list [lindex [pin_location $load] 0] $load}]]
  set half [expr {[llength $ordered] / 2}]
  foreach {branch part} [list 0 [lrange $ordered 0 [expr {$half - 1}]] 1 [lrange $ordered $half end]] {
    lassign [build_trunk $name $output [lmap entry $part {lindex $entry 1}] $cells $y $path$branch] more_instances more_nets
    lappend instances {*}$more_instances
    lappend nets {*}$more_nets
  }
  return [list $instances $nets]
}

# Mean of a macro's early and late clock tree path from its Liberty view,
# at the smallest input slew
proc liberty_tree_latency {lib_file pin_name} {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || $at > $end || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> first]} {
      error "$lib_file gives no $type for $pin_name"
    }
    lappend values $first
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
