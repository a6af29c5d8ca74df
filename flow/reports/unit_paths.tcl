# ---------------------------------------------------------------------------
# unit_paths.tcl : worst setup path through each critical unit
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
open_stage $stage
estimate_parasitics -placement

# Groups by instance pattern of their endpoint or start
if {$design eq "rma_port"} {
  set groups {
    "source table and issue pick"  u_issue.*
    "crossings"                    u_crossing.*
  }
} else {
  set groups {
    "bank data SRAM to ALU"        u_bank*.u_data.*
    "bank tag path"                u_bank*.t_*
    "crossbar reach"               u_crossbar.*
    "host port"                    u_host_port.*
    "event port"                   u_event_port.*
  }
}

foreach {name pattern} $groups {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] == 0} {
    puts "UNIT $name: no register matches $pattern"
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "UNIT %-28s slack %8.1f ps  %s -> %s" $name \
          [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
