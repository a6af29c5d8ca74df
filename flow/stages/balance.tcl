# ---------------------------------------------------------------------------
# balance.tcl : partition clock balance on the routed database
# ---------------------------------------------------------------------------

# Levels with a flow/LEVEL/balance.tcl run it between the ECO and finish,
# and again after a functional change (make passes the stage before).

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
source $flow_dir/$design/balance.tcl
set report_dir $build_dir/balance
file mkdir $report_dir

open_stage $::env(BALANCE_FROM) $timing_corners
set_thread_count $threads
set_routing
extract_for_timing $report_dir/eco.spef
report_corner_slacks $report_dir/slacks_before.rpt $timing_corners

# Gap of each partition instance, in ps, by instance name
proc partition_pin_gaps {} {
  global partition balance_later balance_earlier balance_scene

  set gaps {}
  foreach inst [instances_of $partition] {
    set name [$inst getName]
    set later [clock_pin_arrival [get_pins $name/$balance_later] $balance_later $balance_scene]
    set earlier [clock_pin_arrival [get_pins $name/$balance_earlier] $balance_earlier $balance_scene]
    if {$later eq "" || $earlier eq ""} {
      error "no arrival of $balance_later or $balance_earlier at $name's pins"
    }
    dict set gaps $name [expr {$later - $earlier}]
  }
  if {[dict size $gaps] == 0} {
    error "no instance of $partition"
  }
  return $gaps
}

proc least_gap {gaps} {
  return [tcl::mathfunc::min {*}[dict values $gaps]]
}

set out [open $report_dir/balance.rpt w]
puts $out "Partition clock balance of $design at $balance_scene: gap = mean arrival of $balance_later\
 less that of $balance_earlier at each partition's pins, in ps; tolerance $balance_tolerance ps over the least gap."
puts $out [format "%-6s %-10s %8s %8s %7s" round instance gap excess buffers]

proc report_gaps {out round gaps added} {
  set least [least_gap $gaps]
  dict for {name gap} $gaps {
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    puts $out [format "%-6s %-10s %8.2f %8.2f %7d" $round $name $gap [expr {$gap - $least}] $count]
    puts [format "balance %s: %s gap %.2f ps, %.2f over the least, %d delay buffers" \
            $round $name $gap [expr {$gap - $least}] $count]
  }
}

set block [ord::get_db_block]
set gaps [partition_pin_gaps]
set added {}
report_gaps $out 0 $gaps $added
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set least [least_gap $gaps]
  set late {}
  dict for {name gap} $gaps {
    if {$gap - $least > $balance_tolerance} {
      lappend late $name
    }
  }
  if {[llength $late] == 0} {
    break
  }

  # Only the new buffers are legalized.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach name $late {
    set iterm [[$block findInst $name] findITerm $balance_earlier]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "$name/$balance_earlier has no driving cell"
    }
    lassign [$driver getLocation] x y
    dict incr added $name
    set count [dict get $added $name]
    set prefix [string map {/ _} $name]_${balance_earlier}_delay_${count}_
    # The trunk's cells and nets are dont_touch from the tree stage on.
    set sta_net [get_nets [$net getName]]
    set sta_driver [sta::db_inst_to_sta $driver]
    unset_dont_touch $sta_net
    unset_dont_touch $sta_driver
    set buffer [insert_buffer -buffer_cell $balance_cell -net [$net getName] \
                  -location [list [to_microns $x] [to_microns $y]] \
                  -buffer_name $prefix -net_name ${prefix}_net]
    set_dont_touch $sta_driver
    set_dont_touch $buffer

    # The buffer splits the net: the driver's side is new, and the pin's
    # side keeps the name and the old wire. Both are routed anew.
    set db_buffer [sta::sta_to_db_inst $buffer]
    foreach split_net [list [pin_net $db_buffer A] [pin_net $db_buffer Y]] {
      set_dont_touch [get_nets [$split_net getName]]
      if {[info exists balance_ndr]} {
        assign_ndr -ndr $balance_ndr -net [$split_net getName]
      }
      set wire [$split_net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "balance $round: [get_full_name $buffer] on $name/$balance_earlier"
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_$round.rpt -verbose 1
  set markers [drc_markers $report_dir/drc_$round.rpt]
  if {$markers > 0} {
    error "balance round $round left $markers routing markers"
  }
  extract_for_timing $report_dir/balance_$round.spef
  set gaps [partition_pin_gaps]
  report_gaps $out $round $gaps $added
}

set least [least_gap $gaps]
set left 0
dict for {name gap} $gaps {
  if {$gap - $least > $balance_tolerance} {
    incr left
  }
}
set total 0
foreach count [dict values $added] {
  incr total $count
}
puts $out "balance: $total delay buffers, $left partitions over the tolerance"
close $out
if {$left > 0} {
  error "$left partitions' clock gaps stay over the tolerance after $balance_rounds rounds"
}

report_corner_slacks $report_dir/slacks_after.rpt $timing_corners
save_stage $::env(BALANCE_TO)
