# ---------------------------------------------------------------------------
# view_probe.tcl : one input's setup check, static timing against the view
# ---------------------------------------------------------------------------
#
# A measurement, not a check: it prints figures and judges nothing. In one
# session of the routed partition alone, with the constraints that the views
# are written from, it sets the input and the clock pin to one transition of
# the views' table index, reports the setup path from the input to one
# register, and writes a timing view. It prints the constraint that static
# timing gives (data delay inside the partition plus the register's setup
# time, less the clock's delay inside the partition) beside the view's table
# entry at the same transitions. It does both with the constraints' derates,
# and again with every derate at 1.
#
# PROBE_PIN, PROBE_ENDPOINT (a register's D pin; empty for the one that
# clk_port captures from the rising pin with the least slack, found again
# for each set of derates), PROBE_TRANSITION (ps, a point of the table
# index), PROBE_DIR (for the views written here).

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl
set corner     $::env(VIEW_CORNER)
set pin        $::env(PROBE_PIN)
set endpoint   $::env(PROBE_ENDPOINT)
set transition $::env(PROBE_TRANSITION)
set probe_dir  $::env(PROBE_DIR)
file mkdir $probe_dir

set ::timing_views 1
open_stage 6_final
read_spef $build_dir/6_final.spef
set_cmd_units -time ps

set clock_port [get_ports clk_port]
set_input_transition $transition [get_ports $pin]
set_input_transition $transition $clock_port

# Constraint in a path report: the data's delay from the pin to the D pin,
# plus the setup time, less the clock's delay from the clock pin to the
# register, with the capture edge at the clock's period
proc timed_constraint {report pin endpoint} {
  set lines [split [read [set channel [open $report]]][close $channel] \n]
  set register [file dirname $endpoint]
  set pin_at {}
  set d_at {}
  set clk_at {}
  set setup {}
  set edges {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock clk_port \(rise edge\)} $line -> delay time]} {
      lappend edges $time
    } elseif {[lsearch -exact $words "$pin"] >= 0 && [lsearch -exact $words "(in)"] >= 0} {
      set pin_at [lindex $words end-3]
    } elseif {[lsearch -exact $words $endpoint] >= 0} {
      set d_at [lindex $words end-3]
    } elseif {[lsearch -exact $words $register/CLK] >= 0 && [llength $edges] == 2} {
      set clk_at [lindex $words end-3]
    } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $line -> delay]} {
      set setup [expr {-$delay}]
    }
  }
  foreach {name value} [list "pin arrival" $pin_at "D arrival" $d_at "clock at the register" $clk_at \
                          "setup time" $setup "capture edge" [lindex $edges 1]] {
    if {![string is double -strict $value]} {
      error "$report: no $name read"
    }
  }
  return [expr {($d_at - $pin_at) + $setup - ($clk_at - [lindex $edges 1])}]
}

# The view's setup_rising rise_constraint of a pin at the table's point,
# read from the Liberty file that write_timing_model wrote
proc view_constraint {file pin transition} {
  set text [read [set channel [open $file]]][close $channel]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file: no pin $pin"
  }
  set check [string first "timing_type : setup_rising" $text $start]
  set table [string first "rise_constraint(" $text $check]
  if {$check < 0 || $table < 0} {
    error "$file: no setup_rising rise_constraint on $pin"
  }
  set group [string last "timing()" $text $check]
  if {![regexp {related_pin : "clk_port"} [string range $text $group $check]]} {
    error "$file: the first setup_rising check on $pin is not taken against clk_port"
  }
  regexp {rise_constraint\((\w+)\)} [string range $text $table end] -> template
  set template_at [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]+)"\)} [string range $text $template_at end] -> index_1
  regexp {index_2\("([^"]+)"\)} [string range $text $template_at end] -> index_2
  set row [lsearch -real [split $index_1 ,] $transition]
  set column [lsearch -real [split $index_2 ,] $transition]
  if {$row < 0 || $column < 0} {
    error "$file: $transition ps is not a point of $template's index"
  }
  regexp {values\(([^;]+)\);} [string range $text $table end] -> values
  set rows [regexp -all -inline {"[^"]+"} $values]
  return [lindex [split [string trim [lindex $rows $row] \"] ,] $column]
}

foreach derates {constraints one} {
  if {$derates eq "one"} {
    foreach when {-early -late} {
      foreach kind {-cell_delay -net_delay} {
        set_timing_derate $when $kind 1.0
      }
    }
  }
  set probe_to $endpoint
  if {$probe_to eq ""} {
    set path [lindex [find_timing_paths -rise_from [get_ports $pin] -to [get_clocks clk_port] -path_delay max] 0]
    if {$path eq ""} {
      error "no path from $pin rising to a register of clk_port"
    }
    set probe_to [get_full_name [get_property $path endpoint]]
  }
  report_checks -rise_from [get_ports $pin] -to [get_pins $probe_to] -path_delay max \
    -format full_clock_expanded -fields {slew cap input_pins} -digits 2 > $probe_dir/path_$derates.rpt
  set file $probe_dir/view_$derates.lib
  write_timing_model -library_name probe_$derates $file
  set timed [timed_constraint $probe_dir/path_$derates.rpt $pin $probe_to]
  set view [view_constraint $file $pin $transition]
  puts [format "probe %s derates: %s rising to %s at %s ps, static timing %.2f ps, view %.2f ps, view optimistic by %.2f ps" \
          $derates $pin $probe_to $transition $timed $view [expr {$timed - $view}]]
}
