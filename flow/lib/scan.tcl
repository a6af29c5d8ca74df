# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching
# ---------------------------------------------------------------------------

# Scan twin of a plain flop, of the same edge and drive
# SDFHx1 and its kin have only QN, like the plain flops they replace, so
# function is kept and every chain inverts at each stage.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc instance_centre {inst} {
  set bounds [$inst getBBox]
  return [list [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}]]
}

# A flop with asynchronous reset that loads a constant, or the output of
# another such flop, is taken for a stage of a reset synchronizer.
proc reset_synchronizer_stage {inst} {
  set driver [net_driver [pin_net $inst D]]
  if {$driver ne "NULL" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set driver [net_driver [pin_net $driver A]]
  }
  if {$driver eq "NULL"} {
    return 1
  }
  return [regexp {^(DFFASR|TIE)} [[$driver getMaster] getName]]
}

# Swap
# keep_rules pairs an instance pattern with the reason to leave it plain.
proc swap_scan_flops {enable_port keep_rules report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      lappend plain $inst
    }
  }

  set out [open $report_file w]
  puts $out [format "%-56s %-26s %s" instance cell reason]
  set swapped 0
  foreach inst $plain {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    set reason ""
    foreach {pattern why} $keep_rules {
      if {[string match $pattern $name]} {
        set reason $why
        break
      }
    }
    if {$reason eq "" && $twin eq ""} {
      if {[regexp {^DFFASR} $master_name] && [reset_synchronizer_stage $inst]} {
        set reason "reset synchronizer"
      } elseif {[regexp {^DFFASR} $master_name]} {
        set reason "asynchronous set or reset, which no scan flop has"
      } else {
        set reason "no scan flop with this output"
      }
    }
    if {$reason ne ""} {
      puts $out [format "%-56s %-26s %s" $name $master_name $reason]
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [pin_net $inst $pin]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  close $out
  return $swapped
}

# Clock of each register, by database instance name
proc register_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    foreach cell [all_registers -clock $clock_name -cells] {
      dict set clocks [[sta::sta_to_db_inst $cell] getName] $clock_name
    }
  }
  return $clocks
}

# A flop whose data comes straight from a register of another clock is
# taken for the first stage of a synchronizer. A hardened partition is a
# register of every clock it takes, and drives its outputs from its own
# registers, so its pins start no crossing here.
proc first_stages {flops clocks} {
  set found {}
  foreach flop $flops {
    set name [$flop getName]
    set driver [net_driver [pin_net $flop D]]
    if {$driver eq "NULL" || ![dict exists $clocks $name] || [[$driver getMaster] isBlock]} {
      continue
    }
    set driver_name [$driver getName]
    if {[dict exists $clocks $driver_name] && [dict get $clocks $driver_name] ne [dict get $clocks $name]} {
      dict set found $name 1
    }
  }
  return $found
}

# Serpentine through one clock's flops of a stripe
proc serpentine {flops bin} {
  set keyed {}
  foreach flop $flops {
    lassign [instance_centre $flop] x y
    set band [expr {$y / $bin}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Lockup latch behind the last flop of a clock, open while that clock is low
proc insert_lockup {flop data_net name lockup_master} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  [$latch findITerm CLK] connect [pin_net $flop CLK]
  [$latch findITerm D] connect $data_net
  set output [new_net ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [instance_centre $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Old drivers of a scan output port, a constant through buffers
proc clear_port_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      error "scan output net [$net getName] is driven by [$inst getName], not by a constant"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    $iterm disconnect
    set driving 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        incr driving
      }
    }
    if {$driving == 0} {
      odb::dbInst_destroy $inst
    }
    foreach input $inputs {
      set driver [net_driver $input]
      if {$driver ne "NULL" && [llength [$input getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $input
      }
    }
  }
}

# Chains by location
# The flops are cut into vertical stripes of equal count, one a chain, and
# each stripe is walked clock by clock in the order given; a clock named
# twice has its flops shared between both runs. Every chain ends on a
# lockup latch, since the clock of whatever takes the chain on lies outside
# this level.
proc stitch_scan_chains {chain_count exit_instance clock_order lockup_flavor bin report_file} {
  set block [ord::get_db_block]
  set clocks [register_clocks]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set synchronizers [first_stages $flops $clocks]
  set bin [to_dbu $bin]

  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [instance_centre $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]

  set out [open $report_file w]
  puts $out [format "%-5s %6s %7s %-40s %-40s %s" chain flops lockups clocks first last]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first_index [expr {$chain * $total / $chain_count}]
    set last_index [expr {($chain + 1) * $total / $chain_count - 1}]
    set by_clock {}
    foreach entry [lrange $by_x $first_index $last_index] {
      set flop [lindex $entry 1]
      set clock unclocked
      if {[dict exists $clocks [$flop getName]]} {
        set clock [dict get $clocks [$flop getName]]
      }
      dict lappend by_clock $clock $flop
    }

    # Runs of one clock, none ending on a synchronizer's first stage
    set runs {}
    foreach clock [lsort [dict keys $by_clock]] {
      if {$clock ni $clock_order} {
        lappend clock_order $clock
      }
    }
    foreach clock [lsort -unique $clock_order] {
      if {![dict exists $by_clock $clock]} {
        continue
      }
      set shares [llength [lsearch -all $clock_order $clock]]
      set walk [serpentine [dict get $by_clock $clock] $bin]
      for {set share 0} {$share < $shares} {incr share} {
        dict lappend runs $clock [lrange $walk [expr {$share * [llength $walk] / $shares}] \
                                    [expr {($share + 1) * [llength $walk] / $shares - 1}]]
      }
    }
    set order {}
    set taken {}
    foreach clock $clock_order {
      if {![dict exists $runs $clock]} {
        continue
      }
      set share [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
      dict set taken $clock [expr {$share + 1}]
      set run [lindex [dict get $runs $clock] $share]
      set end [expr {[llength $run] - 1}]
      for {set index $end} {$index >= 0 && [dict exists $synchronizers [[lindex $run $index] getName]]} {incr index -1} {}
      if {$index >= 0 && $index < $end} {
        set keeper [lindex $run $index]
        set run [lreplace $run $index $index [lindex $run $end]]
        set run [lreplace $run $end $end $keeper]
      }
      foreach flop $run {
        lappend order [list $clock $flop]
      }
    }

    # Wiring
    set entry_port [$block findBTerm "scan_in\[$chain\]"]
    set data_net [$entry_port getNet]
    if {$exit_instance ne ""} {
      set exit_pin [[$block findInst $exit_instance] findITerm "scan_in\[$chain\]"]
      $exit_pin disconnect
    }
    set previous_clock ""
    set previous_flop NULL
    set lockups 0
    set clock_path {}
    foreach entry $order {
      lassign $entry clock flop
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set data_net [insert_lockup $previous_flop $data_net scan_lockup_${chain}_$lockups DLLx1_ASAP7_75t_$lockup_flavor]
        incr lockups
      }
      if {$clock ne $previous_clock} {
        lappend clock_path $clock
      }
      [$flop findITerm SI] connect $data_net
      set data_net [pin_net $flop QN]
      if {$data_net eq "NULL"} {
        set data_net [new_net scan_link_${chain}_[llength $clock_path]_[$flop getId]]
        [$flop findITerm QN] connect $data_net
      }
      set previous_clock $clock
      set previous_flop $flop
    }
    set data_net [insert_lockup $previous_flop $data_net scan_lockup_${chain}_$lockups DLLx1_ASAP7_75t_$lockup_flavor]
    incr lockups

    # The last latch stands at the partition pin that takes the chain on,
    # since its half-cycle path to that pin is also timed in the functional
    # mode, where the partition's view knows no scan enable.
    if {$exit_instance ne ""} {
      $exit_pin connect $data_net
      lassign [pin_location $exit_pin] x y
      [net_driver $data_net] setLocation [to_dbu $x] [to_dbu $y]
    } else {
      set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
      clear_port_drivers $port_net
      set latch [net_driver $data_net]
      [$latch findITerm Q] disconnect
      odb::dbNet_destroy $data_net
      [$latch findITerm Q] connect $port_net
    }
    puts $out [format "%-5d %6d %7d %-40s %-40s %s" $chain [llength $order] $lockups [join $clock_path ,] \
                 [[lindex $order 0 1] getName] [[lindex $order end 1] getName]]
  }
  close $out
}
