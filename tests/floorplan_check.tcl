# ---------------------------------------------------------------------------
# floorplan_check.tcl : placed level against floorplan and scan targets
# ---------------------------------------------------------------------------

set repository [file dirname [file dirname [file normalize [info script]]]]
foreach file [lsort [glob $repository/flow/lib/*.tcl]] {
  source $file
}
source $repository/flow/$design/setup.tcl

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------

array set target_utilization {rma_port 0.58 meaux_rma 0.52}
array set top_signal_layer   {rma_port M5   meaux_rma M7}
array set supply_layer       {rma_port M5   meaux_rma M7}
set bottom_signal_layer  M2
set chain_count          8
set channel_most         10.0
set crossbar_strip_least 14.0
set bank_channel_range   {10.0 14.0}

# Pin sides
array set pin_sides {
  rma_port {
    bottom {net_*}
    top    {xreq_* xrsp_* port_phase clk_core clk_port clk_ring rst_*}
    left   {ring_in_* ring_id* scan_in* scan_en scan_mode}
    right  {ring_out_* scan_out*}
  }
  meaux_rma {
    left   {host_* ring_* scan_* rst_* clk_ring}
  }
}
set network_pins       {net%d_*}
set middle_channel_pin clk_port_phase
set notch_pins         {evt_* clk_evt_phase clk_core}

# ---------------------------------------------------------------------------
# Tolerances of this check
# ---------------------------------------------------------------------------

# Repairs at placement may add three points of utilization, and the
# partition, whose outline is sized to the target, may fall as far short.
set repair_allowance     0.03
set sizing_tolerance     0.03
set edge_tolerance       0.5
set buffer_depth         64

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

read_libraries
read_def $::env(CHECK_DEF)
read_sdc $sdc_file
set block [ord::get_db_block]
set die_points [[$block getDieAreaPolygon] getPoints]
if {[lindex $die_points 0] eq [lindex $die_points end]} {
  set die_points [lrange $die_points 0 end-1]
}
set die_width [to_microns [[$block getDieArea] xMax]]
set die_height [to_microns [[$block getDieArea] yMax]]
# The top's notch: a quarter of the 2:1 outline, above the port band's lift
set notch_y [expr {$die_height - $die_width / 4}]
set row_height [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set partition_cell [expr {[info exists partition] ? $partition : ""}]

proc boxes_overlap {first second} {
  lassign $first a_x0 a_y0 a_x1 a_y1
  lassign $second b_x0 b_y0 b_x1 b_y1
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

proc pin_centre {name} {
  set pins [[[ord::get_db_block] findBTerm $name] getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [[$box getTechLayer] getName]]
}

# Pins of a row lie on one edge line, between two bounds, in bit order
proc check_pin_row {item names axis line low high} {
  global edge_tolerance
  set bad {}
  set previous_base ""
  set previous_place ""
  foreach name $names {
    set centre [pin_centre $name]
    if {$centre eq ""} {
      lappend bad "$name unplaced"
      continue
    }
    lassign $centre x y
    if {$axis eq "x"} {
      set across $y
      set along $x
    } else {
      set across $x
      set along $y
    }
    if {abs($across - $line) > $edge_tolerance || $along < $low || $along > $high} {
      lappend bad "$name at ($x, $y)"
    }
    set base [regsub {\[[0-9]+\]$} $name ""]
    if {$base eq $previous_base && $along <= $previous_place} {
      lappend bad "$name out of bit order"
    }
    set previous_base $base
    set previous_place $along
  }
  verdict [expr {[llength $bad] == 0 && [llength $names] > 0}] pins:$item \
    "[llength $names] pins, [llength $bad] astray [lrange $bad 0 4]"
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

# Core area is the die inset by the core margin, for any rectilinear die:
# the area less margin times perimeter, plus the margin squared for each
# convex corner over the concave ones.
set area 0.0
set perimeter 0.0
set turns {}
set count [llength $die_points]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $die_points $index] x0 y0
  lassign [lindex $die_points [expr {($index + 1) % $count}]] x1 y1
  lassign [lindex $die_points [expr {($index + 2) % $count}]] x2 y2
  set area [expr {$area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
  set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend turns [expr {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1)}]
}
set convex 0
foreach turn $turns {
  if {($turn > 0) == ($area > 0)} {
    incr convex
  }
}
set concave [expr {$count - $convex}]
set area [expr {abs($area) / 1e6}]
set perimeter [to_microns $perimeter]
set core_area [expr {$area - $core_margin * $perimeter + $core_margin * $core_margin * ($convex - $concave)}]

set cell_area 0.0
set partition_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_cell} {
    set partition_area [expr {$partition_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
set free_area [expr {$core_area - $partition_area}]
set utilization [expr {$cell_area / $free_area}]
set target $target_utilization($design)
verdict [expr {$utilization <= $target + $repair_allowance}] utilization \
  [format "%.1f%% of %.0f um2 with %d cells and macros, target %.0f%%" \
     [expr {100 * $utilization}] $free_area $cells [expr {100 * $target}]]

if {$design eq "rma_port"} {
  # The partition's outline is sized to the target, while the partition row
  # may set the top's, so only the partition has a lower bound.
  verdict [expr {$utilization >= $target - $sizing_tolerance}] outline_sizing \
    [format "%.1f%% against the %.0f%% that sized the outline" [expr {100 * $utilization}] [expr {100 * $target}]]
  verdict [expr {$count == 4 && abs($die_width - $die_height) <= 2 * $row_height}] outline_square \
    [format "%d corners, %.3f x %.3f um" $count $die_width $die_height]
} else {
  # A 2:1 outline with its top right quarter notched, whose lower half
  # grows by the port band's lift alone
  set lift [expr {$die_height - $die_width / 2}]
  set expected [list {0 0} [list 0 [to_dbu $die_height]] [list [to_dbu [expr {$die_width / 2}]] [to_dbu $die_height]] \
                  [list [to_dbu [expr {$die_width / 2}]] [to_dbu $notch_y]] \
                  [list [to_dbu $die_width] [to_dbu $notch_y]] [list [to_dbu $die_width] 0]]
  verdict [expr {$lift > -0.001 && $lift <= $port_band_height + $port_band_halo && [lsort $die_points] eq [lsort $expected]}] outline_notch \
    [format "%.3f x %.3f um, top right quarter notched, lower half %.3f um taller for the port band: %s" \
       $die_width $die_height $lift $die_points]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# A partition's halo over the port band is the band's.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [grow_box [instance_box $inst] [expr {$macro_halo - 0.01}]]
    if {[[$inst getMaster] getName] eq $partition_cell && [info exists port_band_halo]} {
      lset box 1 [expr {[lindex [instance_box $inst] 1] - $port_band_halo + 0.01}]
    }
    lappend keep_out [list [$inst getName] $box]
  }
}
set partitions {}
if {$partition_cell ne ""} {
  set partitions [instances_of $partition_cell]
  set channel_top [expr {[lindex [instance_box [lindex $partitions 0]] 3] + $macro_halo - 0.01}]
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set left [lindex [instance_box [lindex $partitions [expr {$index - 1}]]] 2]
    set right [lindex [instance_box [lindex $partitions $index]] 0]
    lappend keep_out [list channel_$index [list $left 0 $right $channel_top]]
  }
  lappend keep_out [list notch [list [expr {$die_width / 2}] $notch_y $die_width $die_height]]
}
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [instance_box $inst]
  lassign $box x0 y0 x1 y1
  lassign $core_box c0 d0 c1 d1
  if {$x0 < $c0 - 0.001 || $y0 < $d0 - 0.001 || $x1 > $c1 + 0.001 || $y1 > $d1 + 0.001} {
    lappend intruders "[$inst getName] outside the core"
    continue
  }
  foreach entry $keep_out {
    lassign $entry name region
    if {[boxes_overlap $box $region]} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_outs \
  "[llength $keep_out] macro halos, channels and notch; [llength $intruders] cells inside [lrange $intruders 0 4]"

# Port band: under the partition row stand only the network ports'
# buffers, with taps
if {$design eq "meaux_rma" && [info exists port_band_halo]} {
  set band_top [expr {[lindex [instance_box [lindex $partitions 0]] 1] - $port_band_halo + 0.001}]
  set band_cells 0
  set strangers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [instance_box $inst] x0 y0 x1 y1
    if {[$master getType] eq "BLOCK" || $y1 > $band_top || [$master getName] eq $tap_cell
        || [string match FILLER* [$master getName]]} {
      continue
    }
    set port_side 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match $network_ports [$bterm getName]]} {
          set port_side 1
        }
      }
    }
    if {$port_side} {
      incr band_cells
    } else {
      lappend strangers [$inst getName]
    }
  }
  verdict [expr {$band_cells > 0 && [llength $strangers] == 0}] port_band \
    "[format %.3f $band_top] um high: $band_cells network port buffers, [llength $strangers] other cells [lrange $strangers 0 4]"
}

set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr placed
  }
}
verdict [expr {$placed == 0}] all_placed "$placed instances unplaced"

# ---------------------------------------------------------------------------
# Partition row, channels and bank columns
# ---------------------------------------------------------------------------

if {$design eq "meaux_rma"} {
  set gaps {}
  set row_ok 1
  set previous {}
  foreach inst $partitions {
    set box [instance_box $inst]
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] ne "R0" || abs(($x1 - $x0) - ($y1 - $y0)) > 2 * $row_height || $y1 > $notch_y} {
      set row_ok 0
    }
    if {$previous ne ""} {
      lappend gaps [format %.3f [expr {$x0 - [lindex $previous 2]}]]
      if {abs($y0 - [lindex $previous 1]) > 0.001} {
        set row_ok 0
      }
    }
    set previous $box
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  verdict [expr {$row_ok && [llength $partitions] == 4}] partition_row \
    "[llength $partitions] squares in port order along the bottom: [lmap inst $partitions {$inst getName}]"
  verdict [expr {$widest <= $channel_most && $narrowest > 0}] channels "widths $gaps um, at most $channel_most"

  set partition_top [lindex [instance_box [lindex $partitions 0]] 3]
  set strip [expr {$notch_y - $partition_top}]
  verdict [expr {$strip >= $crossbar_strip_least}] crossbar_strip [format "%.3f um between partitions and notch" $strip]

  # SRAMs upright, pins facing the bank channel, tag SRAM at the foot
  set bank_faults {}
  set data_by_bank {}
  set tag_by_bank {}
  foreach inst [instances_of $data_sram] {
    regexp $bank_index [$inst getName] -> bank
    dict lappend data_by_bank $bank $inst
  }
  foreach inst [instances_of $tag_sram] {
    regexp $bank_index [$inst getName] -> bank
    dict set tag_by_bank $bank $inst
  }
  foreach inst [concat [instances_of $data_sram] [instances_of $tag_sram]] {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bank_faults "[$inst getName] [$inst getOrient]"
    }
  }
  foreach bank [dict keys $data_by_bank] {
    set pair [lsort -real -index 0 [lmap inst [dict get $data_by_bank $bank] {list [lindex [instance_box $inst] 0] $inst}]]
    lassign [lindex $pair 0] left_x left
    lassign [lindex $pair 1] right_x right
    set left_box [instance_box $left]
    set right_box [instance_box $right]
    set channel [expr {[lindex $right_box 0] - [lindex $left_box 2]}]
    lassign $bank_channel_range low high
    if {$channel < $low || $channel > $high} {
      lappend bank_faults "bank $bank channel $channel um"
    }
    foreach {inst facing} [list $left right $right left] {
      set clock_pin [[$inst findITerm clk] getBBox]
      set pin_x [to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
      lassign [instance_box $inst] x0 y0 x1 y1
      set side [expr {$pin_x > ($x0 + $x1) / 2 ? "right" : "left"}]
      if {$side ne $facing} {
        lappend bank_faults "[$inst getName] pins face $side"
      }
    }
    set tag_box [instance_box [dict get $tag_by_bank $bank]]
    if {[lindex $tag_box 3] > [lindex $left_box 1] || [lindex $tag_box 2] < [lindex $left_box 0] \
          || [lindex $tag_box 0] > [lindex $right_box 2] || [lindex $tag_box 1] < $partition_top \
          || [lindex $right_box 2] > $die_width / 2 || [lindex $left_box 1] < $notch_y} {
      lappend bank_faults "bank $bank column"
    }
  }
  verdict [expr {[llength $bank_faults] == 0 && [dict size $data_by_bank] == 4}] bank_columns \
    "[dict size $data_by_bank] columns in the upper left quadrant; faults: $bank_faults"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

foreach {side patterns} $pin_sides($design) {
  set names [ports_in_order $patterns]
  switch $side {
    bottom { check_pin_row $side $names x 0.0 0.0 $die_width }
    top    { check_pin_row $side $names x $die_height 0.0 $die_width }
    left   { check_pin_row $side $names y 0.0 0.0 $die_height }
    right  { check_pin_row $side $names y $die_width 0.0 $die_height }
  }
}

if {$design eq "rma_port"} {
  lassign [pin_centre clk_core] core_x
  lassign [pin_centre clk_port] port_x
  verdict [expr {abs($core_x - $die_width / 2) < 0.05 * $die_width && abs($port_x - $die_width / 2) < 0.05 * $die_width}] \
    pins:clocks "clk_core at $core_x and clk_port at $port_x um, die centre [expr {$die_width / 2}]"
} else {
  set index 0
  foreach inst $partitions {
    lassign [instance_box $inst] x0 y0 x1 y1
    check_pin_row "bottom under [$inst getName]" [ports_in_order [format $network_pins $index]] x 0.0 $x0 $x1
    incr index
  }
  set middle [expr {[llength $partitions] / 2}]
  check_pin_row "bottom middle channel" [ports_in_order $middle_channel_pin] x 0.0 \
    [lindex [instance_box [lindex $partitions [expr {$middle - 1}]]] 2] [lindex [instance_box [lindex $partitions $middle]] 0]

  # Notch pins on either inner edge, clk_core on the upright one nearest the corner
  set notch_x [expr {$die_width / 2}]
  set astray {}
  set upright {}
  foreach name [ports_in_order $notch_pins] {
    lassign [pin_centre $name] x y
    if {abs($x - $notch_x) <= $edge_tolerance && $y >= $notch_y && $y <= $die_height} {
      lappend upright [list $name $y]
    } elseif {!(abs($y - $notch_y) <= $edge_tolerance && $x >= $notch_x && $x <= $die_width)} {
      lappend astray "$name at ($x, $y)"
    }
  }
  verdict [expr {[llength $astray] == 0}] pins:notch "[llength [ports_in_order $notch_pins]] pins, [llength $astray] astray [lrange $astray 0 4]"
  set lowest [lindex [lsort -real -index 1 $upright] 0 0]
  verdict [expr {$lowest eq "clk_core"}] pins:clk_core "nearest the notch's inner corner on its upright edge: $lowest"
}

set loose {}
foreach name [signal_ports] {
  if {[pin_centre $name] eq ""} {
    lappend loose $name
  }
}
verdict [expr {[llength $loose] == 0}] pins:placed "[llength $loose] ports without a pin [lrange $loose 0 4]"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer($design)] getRoutingLevel]
set high_pins {}
foreach name [signal_ports] {
  set layer [lindex [pin_centre $name] 2]
  if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high_pins "$name on $layer"
  }
}
verdict [expr {[lindex $signal_layers 0] eq $bottom_signal_layer && [lindex $signal_layers 1] eq $top_signal_layer($design) \
                 && [llength $high_pins] == 0}] layers \
  "signals on [join $signal_layers -], the specification's $bottom_signal_layer-$top_signal_layer($design); [llength $high_pins] pins above"

set supply_faults {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend supply_faults "$net_name has no pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer($design)} {
        lappend supply_faults "$net_name on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $supply_faults] == 0 && $supply_pin_layer eq $supply_layer($design)}] supply_pins \
  "on $supply_pin_layer, the specification's $supply_layer($design); faults: [lsort -unique $supply_faults]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set clocks [register_clocks]
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master_name]} {
    lappend plain $inst
  }
}
set synchronizers [first_stages $scan_flops $clocks]
set unclocked [lsearch -all -inline -not [lmap flop $scan_flops {dict exists $clocks [$flop getName]}] 1]
verdict [expr {[llength $unclocked] == 0 && [dict size $clocks] > 0}] scan_clocks \
  "[llength $unclocked] of [llength $scan_flops] scan flops without a clock of the constraints"

# Every plain flop has a reason
set unexplained {}
foreach inst $plain {
  set reason [string match DFFASR* [[$inst getMaster] getName]]
  foreach {pattern why} $scan_keep {
    if {[string match $pattern [$inst getName]]} {
      set reason 1
    }
  }
  if {!$reason} {
    lappend unexplained [$inst getName]
  }
}
verdict [expr {[llength $unexplained] == 0}] scan_unscanned \
  "[llength $plain] plain flops, [llength $unexplained] without a reason [lrange $unexplained 0 4]"

# Scan enable reaches every scan flop through buffers only
set enable_net [[$block findBTerm $scan_enable] getNet]
set cut_off 0
foreach flop $scan_flops {
  set net [pin_net $flop SE]
  set inversions 0
  for {set depth 0} {$depth < 256 && $net ne "NULL" && $net ne $enable_net} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [pin_net $driver A]
  }
  if {$net ne $enable_net || $inversions % 2} {
    incr cut_off
  }
}
verdict [expr {$cut_off == 0 && [llength $scan_flops] > 0}] scan_enable \
  "[llength $scan_flops] scan flops, [expr {[llength $scan_flops] - $cut_off}] reached from $scan_enable"

# Chains from scan_in to the exit, flop by flop
# Repairs may have put buffers into a chain, so the search passes them.
proc next_element {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D")} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
      lappend buffers $inst
    }
  }
  if {$depth > 0} {
    foreach buffer $buffers {
      set found [next_element [pin_net $buffer Y] [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

proc reaches_pin {net pin depth} {
  if {$pin eq "NULL"} {
    return 0
  }
  if {[$pin getNet] eq $net} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      if {[reaches_pin [pin_net $inst Y] $pin [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set seen {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entry [$block findBTerm "scan_in\[$chain\]"]
  if {$entry eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  if {$scan_exit eq ""} {
    set exit_pin [$block findBTerm "scan_out\[$chain\]"]
  } else {
    set exit_pin [[$block findInst $scan_exit] findITerm "scan_in\[$chain\]"]
  }
  set net [$entry getNet]
  set previous_clock ""
  set previous_kind port
  set last_flop ""
  set length 0
  while 1 {
    if {[reaches_pin $net $exit_pin $buffer_depth]} {
      break
    }
    set element [next_element $net $buffer_depth]
    if {$element eq "NULL"} {
      lappend chain_faults "chain $chain stops after $length flops"
      break
    }
    set name [$element getName]
    if {[string match DLL* [[$element getMaster] getName]]} {
      set previous_kind latch
      set net [pin_net $element Q]
      continue
    }
    if {[dict exists $seen $name]} {
      lappend chain_faults "$name twice"
      break
    }
    dict set seen $name $chain
    set clock [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "unclocked"}]
    if {$previous_kind eq "flop" && $clock ne $previous_clock} {
      lappend chain_faults "chain $chain changes from $previous_clock to $clock at $name without a lockup latch"
    }
    set previous_clock $clock
    set previous_kind flop
    set last_flop $name
    incr length
    set net [pin_net $element QN]
  }
  if {$last_flop ne "" && [dict exists $synchronizers $last_flop]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $length
}
set missing [expr {[llength $scan_flops] - [dict size $seen]}]
if {$missing != 0} {
  lappend chain_faults "$missing scan flops on no chain"
}
verdict [expr {[llength $chain_faults] == 0 && $scan_chains == $chain_count}] scan_chains \
  "$scan_chains chains of $lengths flops; faults: [lrange $chain_faults 0 4]"

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts "floorplan_check $design: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
