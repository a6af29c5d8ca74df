# ---------------------------------------------------------------------------
# pins.tcl : ports placed in rows along outline edges
# ---------------------------------------------------------------------------

# Bus bits sort by their index, other names alphabetically
proc compare_bits {first second} {
  set first_base $first
  set second_base $second
  set first_bit -1
  set second_bit -1
  regexp {^(.*)\[([0-9]+)\]$} $first -> first_base first_bit
  regexp {^(.*)\[([0-9]+)\]$} $second -> second_base second_bit
  if {$first_base ne $second_base} {
    return [string compare $first_base $second_base]
  }
  return [expr {$first_bit - $second_bit}]
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Ports that match the patterns, pattern by pattern, each bus in bit order
proc ports_in_order {patterns} {
  set ports [signal_ports]
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $ports {
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend matched $name
      }
    }
    lappend ordered {*}[lsort -command compare_bits $matched]
  }
  return $ordered
}

# Pin row along one edge
# The side names the direction in which wires leave the pin into the die,
# as for an outer edge of that name: the lower edge of the notch counts as
# a top edge, and its left edge as a right edge. An inset in um keeps the
# pins off the edge.
proc place_pin_row {names side edge from to layer_name {inset 0.0}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set width [to_microns [$layer getWidth]]
  set depth [expr {4 * $width}]
  set pitch [expr {double($to - $from) / $count}]
  if {$pitch < 2 * [to_microns [$layer getPitch]]} {
    error "[lindex $names 0] and [expr {$count - 1}] more ports need more than $from to $to um on $layer_name"
  }

  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$side in {bottom top}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]

  if {$side in {bottom left}} {
    set edge [expr {$edge + $inset}]
  } else {
    set edge [expr {$edge - $inset}]
  }
  set index 0
  foreach name $names {
    set along [to_dbu [expr {$from + ($index + 0.5) * $pitch}]]
    set along [to_microns [expr {$origin + round(double($along - $origin) / $step) * $step}]]
    switch $side {
      bottom { set location [list $along [expr {$edge + $depth / 2}]] }
      top    { set location [list $along [expr {$edge - $depth / 2}]] }
      left   { set location [list [expr {$edge + $depth / 2}] $along] }
      right  { set location [list [expr {$edge - $depth / 2}] $along] }
    }
    if {$side in {bottom top}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

# Centre of the pin of a macro on a net, looked for through a number of
# buffers, such as the port buffers of synthesis
proc macro_pin_x {net master_name depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {$name eq $master_name} {
      set bounds [$iterm getBBox]
      return [to_microns [expr {([$bounds xMin] + [$bounds xMax]) / 2}]]
    }
    if {$depth > 0 && [string match BUF* $name]} {
      foreach other [$inst getITerms] {
        if {[$other isSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          set x [macro_pin_x [$other getNet] $master_name [expr {$depth - 1}]]
          if {$x ne ""} {
            return $x
          }
        }
      }
    }
  }
  return ""
}

proc check_all_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "ports without a pin rule: [lrange $loose 0 9]"
  }
}
