# ---------------------------------------------------------------------------
# change.tcl : functional ECO on a released routed database
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set report_dir $build_dir/change
file mkdir $report_dir

# The patch lists new cells, pins to move and the routed nets equal to each
# signal that the patch reads (flow/lib/netlist_patch.py).
source $::env(CHANGE_PATCH)
set prefix $::env(CHANGE_PREFIX)

open_stage $::env(CHANGE_FROM) $timing_corners
set_thread_count $threads
set_routing
set block [ord::get_db_block]
set report [open $report_dir/change.rpt w]

# Nearest routed net of a signal
# Equal nets are the signal's buffered and sized copies: the pin takes the
# one whose driver is nearest.
proc nearest_equal_net {net_name x y} {
  global block change_equal_nets

  set best NULL
  set best_distance 0
  foreach name [dict get $change_equal_nets $net_name] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "equal net $name is not in the database"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [instance_centre $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no driven net equal to $net_name"
  }
  return $best
}

# Cells outside the change keep their places.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# New cells
# Each takes the centre of the cells that it joins: the drivers of its
# inputs and the pins that it will drive.
set touched_nets {}
set new_cells {}
foreach cell $change_cells {
  lassign $cell name master output inputs
  set anchors {}
  foreach entry $change_pins {
    lassign $entry load_name load_pin old_net kind source
    if {$kind eq "cell" && $source eq $name} {
      lappend anchors [$block findInst $load_name]
    }
  }
  foreach entry $change_cells {
    foreach input [lindex $entry 3] {
      if {[lindex $input 1] eq "cell" && [lindex $input 2] eq $name} {
        lappend anchors [$block findInst $prefix[lindex $entry 0]]
      }
    }
  }
  foreach input $inputs {
    lassign $input pin kind source
    if {$kind eq "net"} {
      set driver [net_driver [$block findNet [lindex [dict get $change_equal_nets $source] 0]]]
      if {$driver ne "NULL"} {
        lappend anchors $driver
      }
    } else {
      lappend anchors [$block findInst $prefix$source]
    }
  }
  set anchors [lsearch -all -inline -not -exact $anchors NULL]
  if {[llength $anchors] == 0} {
    error "new cell $name joins no placed cell"
  }
  set sum_x 0
  set sum_y 0
  foreach anchor $anchors {
    lassign [instance_centre $anchor] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $anchors]}]
  set y [expr {$sum_y / [llength $anchors]}]

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$name]
  set net [odb::dbNet_create $block $prefix${name}_net]
  [$inst findITerm $output] connect $net
  foreach input $inputs {
    lassign $input pin kind source
    if {$kind eq "net"} {
      set input_net [nearest_equal_net $source $x $y]
    } else {
      set input_net [pin_net [$block findInst $prefix$source] [lindex [lsearch -index 0 -inline $change_cells $source] 2]]
    }
    [$inst findITerm $pin] connect $input_net
    lappend touched_nets $input_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  lappend touched_nets $net
  puts $report [format "added   %-28s %-22s at %.3f %.3f" [$inst getName] $master [to_microns $x] [to_microns $y]]
}

# Moved pins
set old_nets {}
foreach entry $change_pins {
  lassign $entry load_name load_pin old_name kind source
  if {$load_name eq ""} {
    error "output port $load_pin changed: ports are not patched"
  }
  set load [$block findInst $load_name]
  if {$load eq "NULL"} {
    error "end point $load_name is not in the database"
  }
  set iterm [$load findITerm $load_pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
    error "$load_name/$load_pin is not on $old_name"
  }
  if {$kind eq "net"} {
    lassign [instance_centre $load] x y
    set net [nearest_equal_net $source $x $y]
  } else {
    set net [pin_net [$block findInst $prefix$source] [lindex [lsearch -index 0 -inline $change_cells $source] 2]]
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched_nets $net $old_net
  lappend old_nets $old_net
  puts $report [format "moved   %-28s from %s to %s" $load_name/$load_pin $old_name [$net getName]]
}

# Dead cells
# A net that lost its last load takes its driver with it, back through
# every cell left without a load. Registers and macros stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [sta::is_register [sta::db_inst_to_sta $driver]]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts $report [format "removed %-28s %s" [$driver getName] [$master getName]]
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  set old_nets [lsearch -all -inline -not -exact $old_nets $net]
  lappend pending {*}$inputs
  lappend touched_nets {*}$inputs
}

# Legalize the new cells alone, and route the nets whose pins changed
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  puts $report [format "placed  %-28s at %.3f %.3f" [$inst getName] \
                  [to_microns [lindex [$inst getLocation] 0]] [to_microns [lindex [$inst getLocation] 1]]]
}
set rerouted {}
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts $report "rerouted [llength $rerouted] nets: [lsort $rerouted]"
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set markers [drc_markers $report_dir/drc.rpt]
if {$markers > 0} {
  error "the change left $markers routing markers"
}

# Timing where the change reaches
# Every moved pin and every pin of the new cells is timed at both corners,
# with the nets' slew and load. A miss there stops the flow: the rest of
# the layout is as released.
extract_for_timing $report_dir/change.spef
set misses 0
set end_pins {}
foreach entry $change_pins {
  lappend end_pins [lindex $entry 0]/[lindex $entry 1]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend end_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set sta_recovery_removal_checks_enabled 1
foreach pin_name $end_pins {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  foreach scene $timing_corners {
    foreach side {max min} {
      set text [with_output_to_variable listing [list report_checks -through $pin -path_delay $side \
                                                  -scene $scene -format end -group_path_count 1]]
      set worst ""
      foreach line [split $listing "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst eq ""} {
        set worst_text "no path"
      } else {
        set worst_text "$worst ps"
        if {$worst < 0} {
          incr misses
        }
      }
      puts $report [format "slack   %-40s %-3s %-3s %s" $pin_name $scene $side $worst_text]
    }
  }
}
set electrical [electrical_faults]
puts $report "electrical faults in the design: $electrical"
if {$electrical > 0} {
  incr misses
}
report_corner_slacks $report_dir/slacks_after.rpt $timing_corners
puts $report "summary: [llength $new_cells] cells added, [llength $removed] removed, [llength $change_pins] pins moved,\
 [llength $rerouted] nets rerouted, $misses misses"
close $report
if {$misses > 0} {
  error "$misses timing or electrical misses where the change reaches (see $report_dir/change.rpt)"
}

save_stage 5_change
