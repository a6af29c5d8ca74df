# ---------------------------------------------------------------------------
# handoff_timing.tcl : top slacks on partition views or flat
# ---------------------------------------------------------------------------

set side         $::env(TIMING_SIDE)
set budgets      $::env(TIMING_BUDGETS)
set mode         $::env(TIMING_MODE)
set figures_file $::env(TIMING_FIGURES)
set repository   [file dirname [file dirname [file normalize [info script]]]]

if {$side ni {views flat} || $budgets ni {source mean}} {
  error "TIMING_SIDE must be views or flat, TIMING_BUDGETS source or mean"
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set flat_corner $::env(TIMING_CORNER)
set flat_sdc    $::env(TIMING_SDC)
set flat_source_budgets [expr {$budgets eq "source"}]

if {$side eq "flat"} {
  set flat_hooks {}
  set flat_exceptions [file join $repository constraints [file rootname [file tail $flat_sdc]].flat.sdc]
  if {[file exists $flat_exceptions]} {
    lappend flat_hooks $flat_exceptions
  }
  source [file join $repository tests flat_design.tcl]
  set inside [lmap copy $copies {get_cells $copy/*}]
} else {
  # The top's routed netlist and parasitics, with the partition as the LEF
  # and Liberty views that PARTITION_LEF and PARTITION_VIEWS name
  foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
    source $file
  }
  source $repository/flow/$design/setup.tcl
  set corner $flat_corner
  foreach name {TOP_NETLIST TOP_SPEF PARTITION_LEF} {
    if {![file exists $::env($name)]} {
      error "$name: no file $::env($name)"
    }
  }
  read_libraries
  read_verilog $::env(TOP_NETLIST)
  link_design $design
  read_spef $::env(TOP_SPEF)
  set copies [lmap cell [get_cells * -filter "ref_name == $partition"] {get_full_name $cell}]
  if {[llength $copies] == 0} {
    error "no instance of $partition in $design"
  }
  set ::clock_tree_built [expr {!$flat_source_budgets}]
  read_sdc $flat_sdc
  set_propagated_clock [all_clocks]
  set inside [get_cells $copies]
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

# {slack endpoint} of the worst path, or {none -} where none is timed
proc worst_path {paths} {
  set found [list none -]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "slack of a path is not a number: $slack"
    }
    if {[lindex $found 0] eq "none" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc figure_line {out words found} {
  lassign $found slack endpoint
  if {$slack ne "none"} {
    set slack [format %.2f $slack]
  }
  puts $out "[join $words] $slack $endpoint"
}

set out [open $figures_file w]
puts $out "figures $side $budgets $mode $corner [lsort $copies]"

# Whole design
foreach {check delay} {setup max hold min} {
  figure_line $out [list worst $check] \
    [worst_path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
}

# A partition pin carries a clock where the clock reaches it, or, in the
# flat design, reaches a pin on its net inside the partition.
proc clock_pin {pin} {
  if {![get_property $pin is_hierarchical]} {
    return [sta::is_clock $pin]
  }
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {[sta::is_clock $leaf]} {
      return 1
    }
  }
  return 0
}

# Paths through each group of partition pins, by bus and direction
foreach copy [lsort $copies] {
  set buses {}
  set clocks {}
  foreach pin [get_pins $copy/*] {
    set name [string range [get_full_name $pin] [string length $copy/] end]
    set name [regsub {\[[0-9]+\]$} $name {}]
    set key [list [get_property $pin direction] $name]
    dict lappend buses $key $pin
    if {[clock_pin $pin]} {
      dict set clocks $key 1
    }
  }
  foreach key [lsort [dict keys $buses]] {
    lassign $key direction name
    if {[dict exists $clocks $key]} {
      puts $out "boundary $copy $direction $name clock"
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through [dict get $buses $key] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
      figure_line $out [list boundary $copy $direction $name $check] [worst_path $paths]
    }
  }
}

# The top's own end points, with every end point inside a partition put in
# a group of its own and left out
group_path -name partition -to $inside
foreach {check delay} {setup max hold min} {
  set outside {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $copies [lindex [split $endpoint /] 0]] < 0} {
      lappend outside $path
    }
  }
  figure_line $out [list top $check] [worst_path $outside]
}

puts $out "end"
close $out
puts "handoff_timing $side $budgets $mode $corner: figures in $figures_file"
