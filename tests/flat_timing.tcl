# ---------------------------------------------------------------------------
# flat_timing.tcl : flat setup and hold slack by path group
# ---------------------------------------------------------------------------

set mode        $::env(TIMING_MODE)
set report_file $::env(TIMING_REPORT)

# ---------------------------------------------------------------------------
# Flat design
# ---------------------------------------------------------------------------

set flat_corner $::env(TIMING_CORNER)
set flat_sdc    $::env(TIMING_SDC)
set flat_hooks  {}
set flat_exceptions [file join [file dirname [file dirname [file normalize [info script]]]] \
                       constraints [file rootname [file tail $flat_sdc]].flat.sdc]
if {[file exists $flat_exceptions]} {
  lappend flat_hooks $flat_exceptions
}
if {[info exists ::env(TIMING_HOOK)]} {
  lappend flat_hooks $::env(TIMING_HOOK)
}
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# ---------------------------------------------------------------------------
# End point listings
# ---------------------------------------------------------------------------

# {group endpoint slack violated} of each end point that report_checks
# lists. A line of any other form stops the run, so that a change in the
# listing can't pass for an empty one.
proc endpoint_slacks {side args} {
  with_output_to_variable text [list report_checks -path_delay $side -format end \
                                   -endpoint_path_count 1 {*}$args]
  set found {}
  set group ""
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {[regexp {^(max|min)_delay/\S+ group (.+)$} $line -> kind name]} {
      set group $name
    } elseif {[regexp {^(\S+) \(.*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                 $line -> endpoint required actual slack tag]} {
      if {$group eq ""} {
        error "end point before any group: $line"
      }
      lappend found [list $group $endpoint $slack [expr {$tag eq "VIOLATED"}]]
    } elseif {$line eq "" || $line eq "No paths found."
              || [regexp {^\s*Required\s+Actual$} $line]
              || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
              || [regexp {^-+$} $line]} {
      continue
    } else {
      error "unparsed line in the $side listing: $line"
    }
  }
  return $found
}

# Worst end point of each group, then every failing one
set worst {}
set failing {}
foreach {check side} {setup max hold min} {
  foreach entry [endpoint_slacks $side -group_path_count 1] {
    lassign $entry group endpoint slack
    dict set worst $check $group $slack
  }
  set listed {}
  foreach entry [endpoint_slacks $side -group_path_count 100000000 -slack_max 0] {
    lassign $entry group endpoint slack violated
    if {$violated} {
      lappend listed [list $group $endpoint $slack]
    }
  }
  dict set failing $check [lsort -real -index 2 $listed]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Every clock has a group, even one that times no path
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {[llength $clocks] == 0} {
  error "no clock in $flat_sdc"
}
set groups $clocks
foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    lappend groups {*}[dict keys [dict get $worst $check]]
  }
}
set groups [lsort -unique $groups]

proc group_figures {check group} {
  global worst failing
  set slack none
  if {[dict exists $worst $check $group]} {
    set slack [dict get $worst $check $group]
  }
  set count 0
  foreach entry [dict get $failing $check] {
    if {[lindex $entry 0] eq $group} {
      incr count
    }
  }
  return [list $slack $count]
}

set out [open $report_file w]
puts $out "Flat timing of $design, mode $mode, corner $corner, across [llength $copies] partition copies ([lsort $copies])."
puts $out "Both levels' final netlists with their own parasitics, constraints [file tail $flat_sdc], propagated clocks."
puts $out "The partition's own constraints are not read, so its exceptions hold only where the top's repeat them."
puts $out "Slack in ps. Recovery and removal count as setup and hold, in the asynchronous group."
puts $out "A group passes when no end point has a negative slack."
puts $out ""
puts $out [format "%-14s %10s %8s %10s %8s  %s" group setup_wns failing hold_wns failing verdict]
set failed_groups 0
foreach group $groups {
  lassign [group_figures setup $group] setup_slack setup_count
  lassign [group_figures hold $group] hold_slack hold_count
  if {$setup_slack eq "none" && $hold_slack eq "none"} {
    # A clock that times nothing points at a lost constraint
    if {$group in $clocks} {
      set verdict "FAIL (no path)"
      incr failed_groups
    } else {
      set verdict "no path"
    }
  } elseif {$setup_count + $hold_count > 0
            || ($setup_slack ne "none" && $setup_slack < 0)
            || ($hold_slack ne "none" && $hold_slack < 0)} {
    set verdict FAIL
    incr failed_groups
  } else {
    set verdict PASS
  }
  puts $out [format "%-14s %10s %8d %10s %8d  %s" [string map {" " _} $group] \
               $setup_slack $setup_count $hold_slack $hold_count $verdict]
}

# Failing end points by level
puts $out ""
puts $out "Failing end points by level:"
puts $out [format "  %-10s %8s %8s" level setup hold]
foreach level [concat $design [lsort $copies]] {
  set counts {}
  foreach check {setup hold} {
    set count 0
    foreach entry [dict get $failing $check] {
      set copy [lindex [split [lindex $entry 1] /] 0]
      if {$copy eq $level || ($level eq $design && $copy ni $copies)} {
        incr count
      }
    }
    lappend counts $count
  }
  puts $out [format "  %-10s %8d %8d" $level {*}$counts]
}

# Worst failing end points of each group
set worst_shown 10
puts $out ""
puts $out "Worst failing end points, up to $worst_shown of each check and group:"
set shown 0
foreach check {setup hold} {
  foreach group $groups {
    set listed 0
    foreach entry [dict get $failing $check] {
      lassign $entry name endpoint slack
      if {$name ne $group || $listed == $worst_shown} {
        continue
      }
      puts $out [format "  %-5s %-14s %10.2f  %s" $check [string map {" " _} $group] $slack $endpoint]
      incr listed
      incr shown
    }
  }
}
if {$shown == 0} {
  puts $out "  none"
}

# Every failing end point, beside the report
set listing [file rootname $report_file].failing
set failing_out [open $listing w]
foreach check {setup hold} {
  foreach entry [dict get $failing $check] {
    lassign $entry group endpoint slack
    puts $failing_out [format "%-5s %-14s %10.2f  %s" $check [string map {" " _} $group] $slack $endpoint]
  }
}
close $failing_out

set verdict [expr {$failed_groups == 0 ? "PASS" : "FAIL"}]
set summary "flat_timing $mode $corner: $verdict, $failed_groups of [llength $groups] groups fail,\
 [llength [dict get $failing setup]] setup and [llength [dict get $failing hold]] hold end points"
puts $out ""
puts $out "Every failing end point: [file tail $listing]"
puts $out $summary
close $out
puts $summary
if {$failed_groups > 0} {
  exit 1
}
