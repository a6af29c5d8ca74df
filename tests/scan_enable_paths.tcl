# ---------------------------------------------------------------------------
# scan_enable_paths.tcl : flat scan_en hold paths by budget reference
# ---------------------------------------------------------------------------

set mode        $::env(TIMING_MODE)
set budgets     $::env(TIMING_BUDGETS)
set report_file $::env(TIMING_REPORT)
if {$budgets ni {source mean}} {
  error "TIMING_BUDGETS must be source or mean"
}

# ---------------------------------------------------------------------------
# Flat design
# ---------------------------------------------------------------------------

set flat_corner $::env(TIMING_CORNER)
set flat_sdc    $::env(TIMING_SDC)
set flat_source_budgets [expr {$budgets eq "source"}]
set flat_hooks  {}
set flat_exceptions [file join [file dirname [file dirname [file normalize [info script]]]] \
                       constraints [file rootname [file tail $flat_sdc]].flat.sdc]
if {[file exists $flat_exceptions]} {
  lappend flat_hooks $flat_exceptions
}
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# The worst hold path of those found, or "" where none is timed
proc worst_hold {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc full_path {path pin} {
  with_output_to_variable text [list report_checks -path_delay min -through [get_pins $pin] \
                                  -to [get_property $path endpoint] -format full_clock_expanded \
                                  -fields {slew cap fanout} -digits 2]
  return $text
}

set out [open $report_file w]
set reference [expr {$budgets eq "source" ? "the clk_core edge at its pin" : "the register at the mean clk_core arrival"}]
puts $out "scan_en hold of $design, mode $mode, corner $corner, flat across [llength $copies] partition copies."
puts $out "Port budgets count from $reference. Times in ps."
puts $out ""

# Every group of inputs
set groups {}
foreach port [get_ports -filter "direction == input"] {
  set name [regsub {\[[0-9]+\]$} [get_full_name $port] {}]
  dict lappend groups [regsub {^net[0-9]_} $name {netN_}] $port
}
puts $out "Worst hold from each group of inputs"
puts $out [format "%-18s %10s  %s" inputs slack end_point]
foreach name [lsort [dict keys $groups]] {
  set path [worst_hold [find_timing_paths -from [dict get $groups $name] -path_delay min \
                          -group_path_count 1 -endpoint_path_count 1]]
  if {$path eq ""} {
    puts $out [format "%-18s %10s  %s" $name none -]
  } else {
    puts $out [format "%-18s %10s  %s" $name [ps [$path slack]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $out ""

# Through each partition's scan_en pin, split into the path's parts: the
# time at which scan_en may change, its arrival at the copy's first cell and
# at the register, the register's clock and the hold requirement (library
# hold plus uncertainty). A copy without a timed path stops the run.
puts $out "Worst hold through each partition's scan_en pin"
puts $out [format "%-8s %9s %9s %11s %9s %9s %9s  %s" copy changes at_copy at_register clock hold_req slack end_point]
set worst_paths {}
foreach copy [lsort $copies] {
  set scan_pin $copy/scan_en
  set path [worst_hold [find_timing_paths -through [get_pins $scan_pin] -path_delay min \
                          -group_path_count 1 -endpoint_path_count 1]]
  if {$path eq ""} {
    error "no hold path through $scan_pin in mode $mode"
  }
  if {![regexp {(-?[0-9.]+)\s+[\^v] input external delay} [full_path $path $scan_pin] -> changes]} {
    error "no input delay line in the path through $scan_pin"
  }
  set at_copy ""
  foreach point [get_property $path points] {
    if {[string match $copy/* [get_full_name [get_property $point pin]]]} {
      set at_copy [format %.2f [get_property $point arrival]]
      break
    }
  }
  if {$at_copy eq ""} {
    error "the path through $scan_pin has no point inside $copy"
  }
  set clock [$path target_clk_arrival]
  puts $out [format "%-8s %9s %9s %11s %9s %9s %9s  %s" $copy $changes $at_copy \
               [ps [$path data_arrival_time]] [ps $clock] [ps [expr {[$path data_required_time] - $clock}]] \
               [ps [$path slack]] [get_full_name [get_property $path endpoint]]]
  dict set worst_paths $copy $path
}

foreach copy [lsort $copies] {
  set scan_pin $copy/scan_en
  puts $out ""
  puts $out "Worst hold path through $scan_pin"
  puts $out [full_path [dict get $worst_paths $copy] $scan_pin]
}
close $out
puts "scan_enable_paths $mode $corner $budgets: report in $report_file"
