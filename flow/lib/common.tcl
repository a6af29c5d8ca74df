# ---------------------------------------------------------------------------
# common.tcl : libraries, stage databases and timing reports
# ---------------------------------------------------------------------------

# Run settings from make
set design       $::env(BLOCK)
set build_dir    $::env(BUILD_DIR)
set netlist_file $::env(NETLIST)
set sdc_file     $::env(SDC)
set platform     $::env(PLATFORM_DIR)
set threads      $::env(LAYOUT_THREADS)

# Kit and macro views
proc read_physical_views {} {
  global platform vt_flavors macro_lefs

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Liberty of one corner, or of several as timing corners of a session
# A macro view may name its corner as @corner.
proc read_libraries {{corners ""}} {
  global platform vt_flavors corner macro_libs

  if {$corners eq ""} {
    set corners [list $corner]
  }
  read_physical_views
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach lib_corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $lib_corner]
    }
    foreach flavor $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty {*}$option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${lib_corner}_nldm_*]] 0]
      }
    }
    foreach lib $macro_libs {
      read_liberty {*}$option [string map [list @corner $lib_corner] $lib]
    }
  }
}

# Stage databases
# Port budgets count from the mean clock arrival once a tree stands, so
# every stage from the tree on reads the constraints with that flag set.
proc open_stage {name {corners ""}} {
  global build_dir sdc_file platform

  read_libraries $corners
  read_db $build_dir/$name.odb
  if {[regexp {^[4-9]_} $name]} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set_layout_rc
}

# Wire values for estimates
# The platform takes clock wires at 51 ohm/um, while the tree runs on the
# clock layers, whose resistance is about a third of that.
proc set_layout_rc {} {
  global platform clock_layers

  source $platform/setRC.tcl
  set_wire_rc -clock -layers $clock_layers
}

# Routing layers, and the share of each layer's tracks that the global
# router keeps back for the detailed router's way into pins. Before the
# tree, clock nets take the signal layers.
proc set_routing {{with_clocks 1}} {
  global signal_layers clock_layers route_adjustment

  if {$with_clocks} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  } else {
    set_routing_layers -signal [join $signal_layers -]
  }
  if {$route_adjustment > 0} {
    set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  }
}

proc save_stage {name} {
  global build_dir

  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}

# Lengths in database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Setup slack by path group
# Failing end points are summed for each group's TNS, since the tool's own
# total covers all groups at once.
proc path_group_slacks {clock slack_limit count} {
  set listing [file join $::build_dir slack_listing.tmp]
  report_checks -path_delay max -path_group $clock -format end \
    -group_path_count $count -endpoint_path_count 1 -slack_max $slack_limit > $listing
  set slacks {}
  set in [open $listing r]
  foreach line [split [read $in] "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $in
  file delete $listing
  return $slacks
}

proc report_path_groups {file_name} {
  set out [open $file_name w]
  puts $out [format "%-12s %10s %10s %10s %8s" group period_ps wns_ps tns_ps failing]

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
  }
  foreach clock [lsort $clocks] {
    set worst [path_group_slacks $clock 1e30 1]
    set failing [path_group_slacks $clock 0 1000000]
    set tns 0.0
    foreach slack $failing {
      set tns [expr {$tns + $slack}]
    }
    if {$worst eq ""} {
      set worst none
    }
    set period [get_property [get_clocks $clock] period]
    puts $out [format "%-12s %10.1f %10s %10.1f %8d" $clock $period $worst $tns [llength $failing]]
  }
  close $out
}

# Hold repair
# The delay cells, barred elsewhere with the other weak cells, serve hold
# alone: they take less area than a chain of BUFx2. Pins that a level
# leaves out of hold repair stay out for the rest of the session, since
# an exception can't be taken back; later sessions time them again.
proc repair_hold {} {
  global hold_cells hold_margin hold_repair_skip

  foreach {pattern reason} $hold_repair_skip {
    set_false_path -hold -to [get_pins $pattern -filter "direction == input"] -comment "left out of hold repair: $reason"
  }
  set cells [get_lib_cells $hold_cells]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $cells
}

# Case analysis lifted from the ports that get pin buffers by name, so that
# their nets are timed and repaired like any other
proc lift_case_ports {} {
  global case_port_buffers

  foreach {port cell} $case_port_buffers {
    unset_case_analysis [get_ports $port]
  }
}

# Scan enable nets
# The functional constraints hold scan_en and the other case ports by case
# analysis, so their nets are repaired nowhere else. Here the cases are
# lifted for a repair of slew and load. The estimates made under the cases
# hold no wires for these nets, so this repair sees their pins' loads alone;
# estimated again, the changed trees moved the top's cells and cost it 170
# ps of setup after routing, so the ECO mends their routed slews instead.
# Where a level asks for it, scan_en then counts from the
# mean clk_core arrival, as in the shift mode, for a hold repair. The
# constraints are read again behind it.
proc repair_scan_enable_nets {} {
  global sdc_file scan_enable scan_enable_hold

  lift_case_ports
  repair_design
  if {$scan_enable_hold} {
    set port [get_ports $scan_enable]
    set_input_delay {*}[at_mean_arrival clk_core] -max 0 $port
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 $port
    repair_hold
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Setup and hold by corner
# Worst slack, the sum of failing end points and their count, for each
# check and loaded corner; one line each, in the order given.
proc corner_slacks {side scene} {
  set listing [file join $::build_dir slack_listing.tmp]
  report_checks -path_delay $side -scene $scene -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 > $listing
  set failing {}
  set in [open $listing r]
  foreach line [split [read $in] "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend failing $slack
    }
  }
  close $in
  file delete $listing
  report_checks -path_delay $side -scene $scene -format end -group_path_count 1 -endpoint_path_count 1 > $listing
  set worst none
  set in [open $listing r]
  foreach line [split [read $in] "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $in
  file delete $listing
  set tns 0.0
  foreach slack $failing {
    set tns [expr {$tns + $slack}]
  }
  return [list $worst $tns [llength $failing]]
}

proc report_corner_slacks {file_name corners} {
  set out [open $file_name w]
  puts $out [format "%-6s %-6s %10s %10s %8s" check corner wns_ps tns_ps failing]
  foreach {check side} {setup max hold min} {
    foreach scene $corners {
      lassign [corner_slacks $side $scene] worst tns count
      puts $out [format "%-6s %-6s %10s %10.1f %8d" $check $scene $worst $tns $count]
    }
  }
  close $out
}

# Cells by threshold voltage
# Fill, taps and end caps are left out: they carry no logic.
proc logic_instance {inst} {
  set master [$inst getMaster]
  return [expr {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP BLOCK}}]
}

proc report_cell_flavors {file_name} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![logic_instance $inst]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  set out [open $file_name w]
  puts $out [format "%-8s %8s %7s" flavor cells share]
  foreach flavor [lsort [dict keys $counts]] {
    set count [dict get $counts $flavor]
    puts $out [format "%-8s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
  close $out
}
