# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------------

set libraries {}
set blackboxes {}
set parameters {}
set sources {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top       { set argv [lassign $argv top] }
    -out       { set argv [lassign $argv out] }
    -sdc       { set argv [lassign $argv sdc] }
    -threads   { set argv [lassign $argv threads] }
    -lib       { set argv [lassign $argv value]; lappend libraries $value }
    -blackbox  { set argv [lassign $argv value]; lappend blackboxes $value }
    -parameter { set argv [lassign $argv value]; lappend parameters $value }
    default    { lappend sources $word }
  }
}
file mkdir $out
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The cells' library comes first, since it sets the units (ps, fF); the
# SRAMs' views, in ns and pF, come last.
foreach library $libraries {
  read_liberty $library
}

# Flops without a scan twin are barred, so that every flop can be swapped
# for SDFH or SDFL later. The weak xp and x1p cells stay barred as in the
# platform, and scan flops are left to the scan step.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Registers keep their names, polarity and number, constant and equal ones
# too, so that the sign-off RTL comparison pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set options [list -top $top]
foreach module $blackboxes {
  lappend options -blackbox $module
}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources

# Port budgets count from the clock at the port registers, where
# at_mean_arrival puts its reference pin after the tree, so the estimate
# gives the tree no depth at the ports.
set_layout_estimate -figures {latency 0}
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out/stages
write_netlist $out/$top.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt

# Worst path of each pair of launch and capture clocks
set paths [open $out/worst_paths.txt w]
foreach capture [all_clocks] {
  foreach launch [all_clocks] {
    report_checks -from $launch -to $capture -format end > $out/pair.txt
    set channel [open $out/pair.txt]
    set text [string trim [read $channel]]
    close $channel
    if {[string match *slack* $text]} {
      puts $paths [format "%-22s %s" "[get_name $launch] > [get_name $capture]" $text]
    }
  }
}
close $paths
file delete $out/pair.txt

# Cell counts by kind and threshold voltage
set total 0
set flops 0
set area 0.0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    continue
  }
  incr total
  incr by_vt($vt)
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
}
set summary [open $out/counts.txt w]
puts $summary [format "%-12s %10s" cells $total]
puts $summary [format "%-12s %10s" flops $flops]
puts $summary [format "%-12s %10.1f" area_um2 $area]
foreach vt {R L SL} {
  puts $summary [format "%-12s %10s %6.1f%%" cells_$vt $by_vt($vt) [expr {$total ? 100.0 * $by_vt($vt) / $total : 0}]]
}
close $summary
