# ---------------------------------------------------------------------------
# view_tables.tcl : path report and Liberty table readers
# ---------------------------------------------------------------------------

# Report reading
# A check's constraint against the clock pin: the data's delay from the
# input to the register, the library's setup or hold time, and the clock's
# delay from its pin to the register, capture edge taken off.
proc check_constraint {report pin check} {
  set lines [split [read [set channel [open $report]]][close $channel] \n]
  set pin_at {}
  set data_at {}
  set clock_at {}
  set check_time {}
  set capture_edge {}
  set section launch
  set last_at {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      if {$section eq "capture" && $capture_edge eq ""} {
        set capture_edge $time
      }
    } elseif {[regexp {data arrival time} $line] && $section eq "launch"} {
      set data_at $last_at
      set section capture
    } elseif {[regexp {clock uncertainty|clock reconvergence pessimism} $line] && $section eq "capture"} {
      if {$clock_at eq ""} {
        set clock_at $last_at
      }
    } elseif {[regexp "^\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+library $check time" $line -> delay]} {
      set check_time $delay
    } elseif {[llength $words] >= 4 && [lsearch -exact {^ v} [lindex $words end-2]] >= 0} {
      set last_at [lindex $words end-3]
      if {[lindex $words end-1] eq $pin && [lindex $words end] eq "(in)"} {
        set pin_at $last_at
      }
    }
  }
  foreach {name value} [list "input arrival" $pin_at "data arrival" $data_at "clock arrival" $clock_at \
                          "$check time" $check_time "capture edge" $capture_edge] {
    if {![string is double -strict $value]} {
      error "$report: no $name read"
    }
  }
  set data_delay [expr {$data_at - $pin_at}]
  set clock_delay [expr {$clock_at - $capture_edge}]
  if {$check eq "setup"} {
    return [expr {$data_delay - $check_time - $clock_delay}]
  }
  return [expr {$clock_delay + $check_time - $data_delay}]
}

# Liberty reading
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  error "a group from $start does not end"
}

# A table's two indices in order, each as {variable values}
proc template_indices {text template} {
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0} {
    error "no template $template"
  }
  set body [string range $text $start [group_end $text $start]]
  set indices {}
  foreach number {1 2} {
    if {![regexp "variable_$number : (\\w+);" $body -> name] ||
        ![regexp "index_$number\\(\"(\[^\"\]+)\"\\)" $body -> values]} {
      error "template $template has no variable_$number or index_$number"
    }
    lappend indices [list $name [split $values ,]]
  }
  return $indices
}
