# ---------------------------------------------------------------------------
# floorplan.tcl : rows, keep-outs and fences by rule
# ---------------------------------------------------------------------------

# Row pieces outside the keep-out boxes
# Each box is {x_low y_low x_high y_high} in microns. Rows are cut here
# rather than by the tap step, because partitions and SRAMs keep different
# margins.
proc cut_rows_around {boxes} {
  set block [ord::get_db_block]
  set site_boxes {}
  foreach box $boxes {
    lappend site_boxes [lmap value $box {to_dbu $value}]
  }

  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_low [$bounds xMin]
    set row_high [$bounds xMax]
    set blocked {}
    foreach box $site_boxes {
      lassign $box x_low y_low x_high y_high
      if {$y_low < [$bounds yMax] && $y_high > [$bounds yMin] && $x_low < $row_high && $x_high > $row_low} {
        lappend blocked [list $x_low $x_high]
      }
    }
    if {[llength $blocked] == 0} {
      continue
    }

    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bounds yMin]
    set pieces {}
    set start $row_low
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x_low x_high
      if {$x_low > $start} {
        lappend pieces [list $start $x_low]
      }
      set start [expr {max($start, $x_high)}]
    }
    if {$start < $row_high} {
      lappend pieces [list $start $row_high]
    }

    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x_low x_high
      set first [expr {$row_low + int(ceil(double($x_low - $row_low) / $site_width)) * $site_width}]
      set sites [expr {($x_high - $first) / $site_width}]
      if {$sites < 1} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
}

# Routing layers from the lowest up to a named one
proc routing_layers_up_to {top_name} {
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_name] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Routing blockages on a list of layers
proc block_routing {box layer_names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [lmap value $box {to_dbu $value}] x_low y_low x_high y_high
  foreach name $layer_names {
    odb::dbObstruction_create $block [$tech findLayer $name] $x_low $y_low $x_high $y_high
  }
}

# Port band under each instance of a master: from the die's bottom edge to
# a halo under the instance, in microns
proc port_band_boxes {master_name halo} {
  set boxes {}
  foreach inst [instances_of $master_name] {
    lassign [instance_box $inst] x_low y_low x_high
    lappend boxes [list $x_low 0.0 $x_high [expr {$y_low - $halo}]]
  }
  return $boxes
}

# Hard placement blockages over boxes in microns; returns them, so that a
# stage can take them away again
proc block_placement {boxes} {
  set block [ord::get_db_block]
  set blockages {}
  foreach box $boxes {
    lassign [lmap value $box {to_dbu $value}] x_low y_low x_high y_high
    lappend blockages [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  }
  return $blockages
}

# Exclusive fence over boxes in microns for the buffers of the ports that
# match the patterns: each port's only other cell
proc fence_port_buffers {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {to_dbu $value}] x_low y_low x_high y_high
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set cells [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]]
      if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getType] eq "BLOCK"} {
        error "port [$bterm getName] has no buffer of its own"
      }
      $group addInst [lindex $cells 0]
      incr count
    }
  }
  return $count
}

# Fence for the instances that match a pattern
proc fence_instances {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {to_dbu $value}] x_low y_low x_high y_high
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern for the fence $name"
  }
  return $count
}

# Cell area with every plain flop counted as its scan twin, leaving out
# instances of one master (a partition at the top)
proc scan_netlist_area {skip_master} {
  set db [ord::get_db]
  set area 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $skip_master} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
      incr flops
    }
    set area [expr {$area + [master_area $master]}]
  }
  return [list $area $flops]
}

# Taps of a core: two end caps in each row, and a tap every second tap
# distance along it, since alternate rows are offset by one distance
proc tap_area {core_area row_count tap_distance row_height tap_master} {
  set taps [expr {$core_area / (2 * $tap_distance * $row_height) + 2 * $row_count}]
  return [expr {$taps * [master_area $tap_master]}]
}

# Height of a 2:1 die without its top right quarter whose core, inset by the
# margin, has the given area: 1.5 H^2 - 6 m H + 4 m^2 = area
proc notched_die_height {core_area margin} {
  return [expr {(6 * $margin + sqrt(36 * $margin * $margin - 6 * (4 * $margin * $margin - $core_area))) / 3}]
}

# Macro instances of one cell, in the order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Macro at a lower-left corner on a grid counted from the die's origin,
# so that its pins meet the tracks; the nearest grid point inside the core
# is taken.
proc place_macro_at {inst x y orient step} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  lassign $step x_step y_step
  set x [snap_inside $x $x_step [to_microns [$core xMin]] [expr {[to_microns [$core xMax]] - $width}]]
  set y [snap_inside $y $y_step [to_microns [$core yMin]] [expr {[to_microns [$core yMax]] - $height}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc snap_inside {value step low high} {
  set snapped [expr {round($value / $step) * $step}]
  if {$snapped < $low} {
    set snapped [expr {ceil($low / $step) * $step}]
  }
  if {$snapped > $high} {
    set snapped [expr {floor($high / $step) * $step}]
  }
  return $snapped
}

# Least common step of two lengths in database units
proc common_step {first second} {
  set first [to_dbu $first]
  set second [to_dbu $second]
  set product [expr {$first * $second}]
  while {$second != 0} {
    set rest [expr {$first % $second}]
    set first $second
    set second $rest
  }
  return [to_microns [expr {$product / $first}]]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc instance_box {inst} {
  set bounds [$inst getBBox]
  return [list [to_microns [$bounds xMin]] [to_microns [$bounds yMin]] \
            [to_microns [$bounds xMax]] [to_microns [$bounds yMax]]]
}

proc grow_box {box margin} {
  lassign $box x_low y_low x_high y_high
  return [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
            [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
}

# Core area of a rectilinear die inset by a margin, in um2: the die's area
# less margin times perimeter, plus the margin squared for each convex
# corner over the concave ones
proc inset_core_area {margin} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set count [llength $points]
  set area 0.0
  set perimeter 0.0
  set turns {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    lassign [lindex $points [expr {($index + 2) % $count}]] x2 y2
    set area [expr {$area + (double($x0) * $y1 - double($x1) * $y0) / 2.0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend turns [expr {(double($x1) - $x0) * ($y2 - $y1) - (double($y1) - $y0) * ($x2 - $x1)}]
  }
  set convex 0
  foreach turn $turns {
    if {($turn > 0) == ($area > 0)} {
      incr convex
    }
  }
  set concave [expr {$count - $convex}]
  set area [expr {abs($area) / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
  set perimeter [to_microns $perimeter]
  return [expr {$area - $margin * $perimeter + $margin * $margin * ($convex - $concave)}]
}
