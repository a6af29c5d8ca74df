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

source [file join [file dirname [file normalize [info script]]] view_tables.tcl]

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
  lassign [template_indices $text $template] first second
  set row [lsearch -real [lindex $first 1] $transition]
  set column [lsearch -real [lindex $second 1] $transition]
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
  set timed [check_constraint $probe_dir/path_$derates.rpt $pin setup]
  set view [view_constraint $file $pin $transition]
  puts [format "probe %s derates: %s rising to %s at %s ps, static timing %.2f ps, view %.2f ps, view optimistic by %.2f ps" \
          $derates $pin $probe_to $transition $timed $view [expr {$timed - $view}]]
}
