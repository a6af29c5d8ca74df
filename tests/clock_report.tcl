# ---------------------------------------------------------------------------
# clock_report.tcl : flat clock skew, insertion delay and crossings
# ---------------------------------------------------------------------------

set mode        $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

set skew_limit      100.0
set crossing_limit  50.0
array set insertion_limit {clk_core 600.0 clk_port 710.0 clk_evt 710.0}
set crossing_clocks {clk_core clk_port}
set crossing_cells  u_crossing.*

# ---------------------------------------------------------------------------
# Flat design
# ---------------------------------------------------------------------------

set flat_corner $::env(CLOCK_CORNER)
set flat_sdc    $::env(CLOCK_SDC)
set flat_hooks  {}
if {[info exists ::env(CLOCK_FAULT)]} {
  lappend flat_hooks $::env(CLOCK_FAULT)
}
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Registers in the clock generator that start a generated clock: those in
# the fan-in of a generated clock's source pin, over every arc, so that the
# shift mode, whose case analysis passes clk_core instead, leaves out the
# same registers
proc clock_source_registers {} {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      foreach cell [get_fanin -to $source -only_cells -trace_arcs all] {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
          dict set found $name 1
        }
      }
    }
  }
  return $found
}

# Register clock pins of each clock, without macros and without the
# registers that start generated clocks
proc clock_sinks {clock} {
  global clock_sources
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [dict exists $clock_sources [get_full_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# {pin arrival} of every sink that the clock reaches
proc sink_arrivals {clock pins} {
  global corner
  set found {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend found [list [get_full_name $pin] $time]
    }
  }
  return $found
}

proc spread {arrivals} {
  set times [lmap entry $arrivals {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set passed 0
set failed 0
set out [open $report_file w]
proc verdict {ok} {
  global passed failed
  if {$ok} {
    incr passed
    return PASS
  }
  incr failed
  return FAIL
}

puts $out "Clock arrivals of $design, mode $mode, corner $corner, flat across [llength $copies] partition copies."
puts $out "Arrival is the mean of early and late rising-edge arrival at a register clock pin, in ps from the clock's source pin."

set clock_sources [clock_source_registers]
puts $out "Left out as sources of generated clocks: [lsort [dict keys $clock_sources]]"
puts $out ""
puts $out [format "%-10s %9s %9s %9s %9s %9s %6s %12s %6s %s" \
             clock registers min mean max skew limit insertion limit verdict]
set sinks {}
set extremes {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set arrivals [sink_arrivals $clock [clock_sinks $clock]]
  if {[llength $arrivals] == 0} {
    puts $out [format "%-10s %9d %s" $clock 0 "reaches no register: FAIL"]
    verdict 0
    continue
  }
  dict set sinks $clock $arrivals
  lassign [spread $arrivals] low mean high
  set skew [expr {$high - $low}]
  set ordered [lsort -real -index 1 $arrivals]
  lappend extremes [list $clock [lindex $ordered 0] [lindex $ordered end]]
  set ok [expr {$skew <= $skew_limit}]
  set limit none
  if {[info exists insertion_limit($clock)]} {
    set limit $insertion_limit($clock)
    set ok [expr {$ok && $high <= $limit}]
  }
  puts $out [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %6.0f %12.1f %6s %s" \
               $clock [llength $arrivals] $low $mean $high $skew $skew_limit $high $limit [verdict $ok]]
}

puts $out ""
puts $out "Earliest and latest register of each clock:"
foreach entry $extremes {
  lassign $entry clock earliest latest
  puts $out [format "  %-10s %8.1f %s" $clock [lindex $earliest 1] [lindex $earliest 0]]
  puts $out [format "  %-10s %8.1f %s" $clock [lindex $latest 1] [lindex $latest 0]]
}

# Crossing registers of each partition copy
lassign $crossing_clocks first second
puts $out ""
puts $out "Crossing registers ($crossing_cells) of each partition copy: $first and $second arrivals, the gap of their means,"
puts $out "and the worst pair, the largest difference between any $first register and any $second register."
puts $out ""
puts $out [format "%-9s %8s %8s %8s %8s %8s %8s %9s %10s %6s %s" instance \
             ${first}_min mean max ${second}_min mean max mean_gap worst_pair limit verdict]
foreach copy [lsort $copies] {
  set pattern $copy/$crossing_cells
  set groups {}
  foreach clock $crossing_clocks {
    set chosen {}
    if {[dict exists $sinks $clock]} {
      foreach entry [dict get $sinks $clock] {
        if {[string match $pattern [file dirname [lindex $entry 0]]]} {
          lappend chosen $entry
        }
      }
    }
    lappend groups $chosen
  }
  if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
    puts $out [format "%-9s crossing registers of both clocks not found: FAIL" $copy]
    verdict 0
    continue
  }
  lassign [spread [lindex $groups 0]] first_low first_mean first_high
  lassign [spread [lindex $groups 1]] second_low second_mean second_high
  set worst [expr {max($first_high - $second_low, $second_high - $first_low)}]
  puts $out [format "%-9s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f %10.1f %6.0f %s" $copy \
               $first_low $first_mean $first_high $second_low $second_mean $second_high \
               [expr {$second_mean - $first_mean}] $worst $crossing_limit [verdict [expr {$worst <= $crossing_limit}]]]
}

puts $out ""
puts $out "clock_report $mode $corner: $passed passed, $failed failed"
close $out
puts "clock_report $mode $corner: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
