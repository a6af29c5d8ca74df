# ---------------------------------------------------------------------------
# retime.tcl : input check tables of a view from static timing
# ---------------------------------------------------------------------------

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set pins          $::env(RETIME_PINS)
set view_in       $::env(RETIME_VIEW)
set view_out      $::env(RETIME_OUT)
set clock_pin     $::env(RETIME_CLOCK_PIN)
set capture_clock $::env(RETIME_CAPTURE_CLOCK)

# The same design and corner as the view: the routed partition, or both
# levels flat for the top's model
if {$::env(RETIME_FLAT)} {
  set flat_corner $::env(VIEW_CORNER)
  set flat_sdc    $::env(SDC)
  set flat_hooks  {}
  source $repository/tests/flat_design.tcl
} else {
  foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
    source $file
  }
  source $repository/flow/$design/setup.tcl
  set corner $::env(VIEW_CORNER)
  set ::timing_views 1
  open_stage 6_final
  read_spef $build_dir/6_final.spef
}
set_cmd_units -time ps -capacitance fF

source [file join [file dirname [file normalize [info script]]] view_tables.tcl]

# Tables
set text [read [set channel [open $view_in]]][close $channel]
set report [file rootname $view_out].rpt
set retimed 0
foreach pin $pins {
  set pin_start [string first "pin(\"$pin\")" $text]
  if {$pin_start < 0} {
    error "$view_in: no pin $pin"
  }
  set pin_end [group_end $text $pin_start]
  set cursor $pin_start
  set found 0
  while {[set timing [string first "timing()" $text $cursor]] >= 0 && $timing < $pin_end} {
    set timing_end [group_end $text $timing]
    set cursor $timing_end
    set body [string range $text $timing $timing_end]
    regexp {related_pin : "([^"]+)"} $body -> related
    regexp {timing_type : (\w+);} $body -> type
    switch -- $type {
      setup_rising { set check setup; set delay max }
      hold_rising  { set check hold;  set delay min }
      default      { error "$view_in: $pin has a $type arc, which is not re-timed" }
    }
    if {$related ne $clock_pin} {
      error "$view_in: $pin is checked against $related, which is not re-timed"
    }
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      set table_at [string first "$table\(" $body]
      if {$table_at < 0} {
        error "$view_in: $pin $type has no $table"
      }
      regexp "$table\\((\\w+)\\)" [string range $body $table_at end] -> template
      lassign [template_indices $text $template] first second
      lassign $first first_name first_values
      lassign $second second_name second_values
      set ports [dict create related_pin_transition $clock_pin constrained_pin_transition $pin]
      if {![dict exists $ports $first_name] || ![dict exists $ports $second_name] || $first_name eq $second_name} {
        error "$view_in: template $template indexes $first_name and $second_name"
      }
      set rows {}
      foreach first_slew $first_values {
        set row {}
        foreach second_slew $second_values {
          set_input_transition $first_slew [get_ports [dict get $ports $first_name]]
          set_input_transition $second_slew [get_ports [dict get $ports $second_name]]
          report_checks -${edge}_from [get_ports $pin] -to [get_clocks $capture_clock] -path_delay $delay \
            -format full_clock_expanded -fields {input_pins} -digits 4 > $report
          lappend row [format %.2f [check_constraint $report $pin $check]]
        }
        lappend rows "\"[join $row ,]\""
      }
      set values_at [expr {$timing + [string first "values(" $body $table_at]}]
      set values_end [string first ";" $text $values_at]

      # The writer can only leave paths out, so a re-timed entry below the
      # written one means that this session times another design or corner.
      set written [regexp -all -inline {"[^"]+"} [string range $text $values_at $values_end]]
      foreach written_row $written new_row $rows {
        foreach old_value [split [string trim $written_row \"] ,] new_value [split [string trim $new_row \"] ,] {
          if {![string is double -strict $old_value] || ![string is double -strict $new_value] ||
              $new_value < $old_value - 0.05} {
            error "$view_in: $pin $type $table: re-timed $new_value against the written $old_value"
          }
        }
      }
      set text [string replace $text $values_at $values_end "values([join $rows ",\\\n "]);"]
      set pin_end [group_end $text $pin_start]
      set timing_end [group_end $text $timing]
      set cursor $timing_end
      set body [string range $text $timing $timing_end]
      incr retimed
    }
    set found 1
  }
  if {!$found} {
    error "$view_in: $pin has no check to re-time"
  }
}
set channel [open $view_out w]
puts -nonewline $channel $text
close $channel
puts "retime: [llength $pins] pins, $retimed tables from static timing in $view_out"
