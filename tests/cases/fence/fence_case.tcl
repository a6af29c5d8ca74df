# ---------------------------------------------------------------------------
# fence_case.tcl : small fenced layout, one variant a run
# ---------------------------------------------------------------------------

set case_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set variant $::env(FENCE_VARIANT)
set out_dir $::env(FENCE_OUT)
file mkdir $out_dir

# Variants
# rows     full: rows over the whole core; gap: none from 2.16 to 10.8 um
#          (32 row heights); gap1, gap2, gap10 and gap11: none in that many
#          row heights under 10.8 um; pieces: the gap, and the rows under it
#          cut in two as the port band's are
# box      off: off the row and site grid, its bottom 0.16 um under the first
#          row above the gap as in the top level; on: on the grid; two: off,
#          with a second box; band: under the gap
# type     inclusive, as the top's clock generator fence, or exclusive
# edge     1: a fenced cell on the box's lower left corner and one on its
#          right edge
# fill     1: a row of one site at every height of the gap
# outside  fenced cells placed right of the box on purpose
# row      first (the default) or last: the box's full row that takes the
#          fenced cells
set variants {
  full_rows       {rows full   box off  type inclusive edge 0 fill 0 outside 0}
  gap             {rows gap    box off  type inclusive edge 0 fill 0 outside 0}
  gap_10_rows     {rows gap10  box off  type inclusive edge 0 fill 0 outside 0}
  gap_11_rows     {rows gap11  box off  type inclusive edge 0 fill 0 outside 0}
  gap_1_top_row   {rows gap1   box off  type inclusive edge 0 fill 0 outside 0 row last}
  gap_2_top_row   {rows gap2   box off  type inclusive edge 0 fill 0 outside 0 row last}
  band_pieces     {rows pieces box off  type inclusive edge 0 fill 0 outside 0}
  on_grid         {rows gap    box on   type inclusive edge 0 fill 0 outside 0}
  two_boxes       {rows gap    box two  type inclusive edge 0 fill 0 outside 0}
  two_boxes_full  {rows full   box two  type inclusive edge 0 fill 0 outside 0}
  exclusive       {rows gap    box off  type exclusive edge 0 fill 0 outside 0}
  fence_in_band   {rows gap    box band type inclusive edge 0 fill 0 outside 0}
  edge_full_rows  {rows full   box on   type inclusive edge 1 fill 0 outside 0}
  edge_gap        {rows gap    box on   type inclusive edge 1 fill 0 outside 0}
  gap_filled      {rows gap    box off  type inclusive edge 0 fill 1 outside 0}
  cell_outside    {rows full   box off  type inclusive edge 0 fill 0 outside 1}
}
if {![dict exists $variants $variant]} {
  error "no variant $variant; known: [dict keys $variants]"
}
set setting [dict merge {row first} [dict get $variants $variant]]
puts "variant $variant: $setting"

# Fence boxes in microns
set boxes [dict create \
  off  {{8.014 10.64 16.014 13.64}} \
  on   {{8.1 10.8 16.2 13.5}} \
  two  {{8.014 10.64 16.014 13.64} {18.014 16.04 24.014 18.04}} \
  band {{8.014 0.54 16.014 2.16}}]
set fence_boxes [dict get $boxes [dict get $setting box]]

# ---------------------------------------------------------------------------
# Netlist and outline
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case_dir/fence_case.v
link_design fence_case

initialize_floorplan -site asap7sc7p5t -die_area {0 0 30.24 21.6} -core_area {0.54 0.54 29.7 21.06}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------

switch [dict get $setting rows] {
  full    { set gap {} }
  gap1    { set gap {10.53 10.8} }
  gap2    { set gap {10.26 10.8} }
  gap10   { set gap {8.1 10.8} }
  gap11   { set gap {7.83 10.8} }
  default { set gap {2.16 10.8} }
}
if {$gap ne ""} {
  lassign [lmap value $gap {dbu $value}] gap_low gap_high
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $gap_low && $y < $gap_high} {
      odb::dbRow_destroy $row
    }
  }
}

# Rows under the gap in two pieces, each away from the core's sides
if {[dict get $setting rows] eq "pieces"} {
  set pieces {{2.16 13.5} {16.2 27.0}}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $gap_low} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set width [$site getWidth]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign [lmap value $piece {dbu $value}] x_low x_high
      odb::dbRow_create $block ${name}_$index $site $x_low $y $orient HORIZONTAL [expr {($x_high - $x_low) / $width}] $width
      incr index
    }
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# A row of one site at each height of the gap, at the core's left edge, after
# the taps so that none goes there
if {[dict get $setting fill] && $gap ne ""} {
  set first [lindex [$block getRows] 0]
  set site [$first getSite]
  set height [$site getHeight]
  set core [$block getCoreArea]
  for {set y $gap_low} {$y < $gap_high} {incr y $height} {
    set orient [expr {(($y - [$core yMin]) / $height) % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block GAP_[expr {($y - [$core yMin]) / $height}] $site [$core xMin] $y $orient HORIZONTAL 1 [$site getWidth]
  }
}

# ---------------------------------------------------------------------------
# Fence
# ---------------------------------------------------------------------------

set region [odb::dbRegion_create $block fence]
if {[dict get $setting type] eq "exclusive"} {
  $region setRegionType EXCLUSIVE
}
foreach box $fence_boxes {
  lassign [lmap value $box {dbu $value}] x_low y_low x_high y_high
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
}
set group [odb::dbGroup_create $region fence]
foreach inst [$block getInsts] {
  if {[string match fenced_* [$inst getName]]} {
    $group addInst $inst
  }
}

# ---------------------------------------------------------------------------
# Placement by hand
# ---------------------------------------------------------------------------

# Each cell goes to the first free site at or right of x in the row at y,
# all in database units, and must end before x_limit.
proc place_free {inst x y x_limit} {
  set block [ord::get_db_block]
  set row ""
  foreach candidate [$block getRows] {
    set bounds [$candidate getBBox]
    if {[$bounds yMin] == $y && [$bounds xMin] <= $x && [$bounds xMax] > $x} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row at $y under [$inst getName]"
  }
  set bounds [$row getBBox]
  set step [$row getSpacing]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {[$bounds xMin] + int(ceil(double($x - [$bounds xMin]) / $step)) * $step}]
  while {$x + $width <= min($x_limit, [$bounds xMax])} {
    set taken 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      return $x
    }
    incr x $step
  }
  error "no free site for [$inst getName] in [$row getName] before $x_limit"
}

# Fenced cells fill the first box from its first or last full row, two rows
# at most. With two boxes the last two flops go to the second.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
proc first_row_in {box} {
  global site_height core_y
  lassign [lmap value $box {dbu $value}] x_low y_low
  return [expr {$core_y + int(ceil(double($y_low - $core_y) / $site_height)) * $site_height}]
}
proc last_row_in {box} {
  global site_height core_y
  lassign [lmap value $box {dbu $value}] x_low y_low x_high y_high
  return [expr {$core_y + (int(floor(double($y_high - $core_y) / $site_height)) - 1) * $site_height}]
}

set fenced [lsort -dictionary [lmap inst [$group getInsts] {$inst getName}]]
set spare {}
if {[llength $fence_boxes] == 2} {
  set spare [lrange [lsearch -all -inline $fenced fenced_flop_*] 2 end]
}
lassign [lmap value [lindex $fence_boxes 0] {dbu $value}] box_left box_low box_right
set y [[dict get $setting row]_row_in [lindex $fence_boxes 0]]
set x $box_left
foreach name $fenced {
  if {$name in $spare} {
    continue
  }
  set inst [$block findInst $name]
  if {[catch {set x [place_free $inst $x $y $box_right]}]} {
    set y [expr {$y + $site_height}]
    set x [place_free $inst $box_left $y $box_right]
  }
  incr x [[$inst getMaster] getWidth]
}
if {[llength $spare]} {
  lassign [lmap value [lindex $fence_boxes 1] {dbu $value}] box_left box_low box_right
  set y [first_row_in [lindex $fence_boxes 1]]
  set x $box_left
  foreach name $spare {
    set inst [$block findInst $name]
    set x [expr {[place_free $inst $x $y $box_right] + [[$inst getMaster] getWidth]}]
  }
}

# One fenced cell moves to end exactly on the box's right edge.
if {[dict get $setting edge]} {
  set inst [$block findInst fenced_buf_3]
  set x [expr {$box_right - [[$inst getMaster] getWidth]}]
  $inst setPlacementStatus NONE
  place_free $inst $x [first_row_in [lindex $fence_boxes 0]] $box_right
  if {[[$inst getBBox] xMax] != $box_right} {
    error "fenced_buf_3 ends at [[$inst getBBox] xMax], not on the box's edge $box_right"
  }
  set corner [$block findInst [lindex $fenced 0]]
  if {[[$corner getBBox] xMin] != [lindex [lmap value [lindex $fence_boxes 0] {dbu $value}] 0]} {
    error "[$corner getName] does not start on the box's left edge"
  }
}

# A fenced cell right of the box, as a placement fault
if {[dict get $setting outside]} {
  set inst [$block findInst fenced_inv_3]
  $inst setPlacementStatus NONE
  place_free $inst [expr {$box_right + 2 * $site_height}] [first_row_in [lindex $fence_boxes 0]] [dbu 29.0]
}

# Open cells in the rows above the fence, right of it
set y [dbu 16.2]
set x [dbu 17.0]
foreach inst [$block getInsts] {
  if {[string match open_* [$inst getName]]} {
    set x [expr {[place_free $inst $x $y [dbu 29.0]] + [[$inst getMaster] getWidth]}]
  }
}

# Pins and supplies
place_pins -hor_layers M4 -ver_layers M5
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------------------
# Own check and DEF
# ---------------------------------------------------------------------------

set inside 0
foreach inst [$group getInsts] {
  set cell [$inst getBBox]
  foreach box [$region getBoundaries] {
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      incr inside
      break
    }
  }
}
set outside [expr {[llength [$group getInsts]] - $inside}]
puts "fence: $inside of [llength [$group getInsts]] fenced cells inside a box"
if {$outside != [dict get $setting outside]} {
  error "$outside fenced cells outside their boxes, where the variant puts [dict get $setting outside]"
}

# The DEF is written before the check, so that a variant with a placement
# fault still has one.
write_def $out_dir/$variant.def
check_placement -verbose
