# ---------------------------------------------------------------------------
# clock.tcl : top level trunks, own clk_core branch and trees
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set partitions [instances_of $partition]

# ---------------------------------------------------------------------------
# Partition trunks
# ---------------------------------------------------------------------------

# clk_core and clk_port leave the clock generator through matching mux
# cells. Both trunks take the same cells, stage by stage, at the same
# offsets from the partition pins that they feed, and a double-width rule
# on M6 and M7.
create_ndr -name trunk_rule -width *2 -spacing *2
set trunk_y [expr {[lindex [instance_box [lindex $partitions 0]] 3] + $trunk_clearance}]
set trunk_nets {}
set trunk_cells {}
foreach pin {clk_core clk_port} {
  set loads [lmap inst $partitions {$inst findITerm $pin}]
  set root [[lindex $loads 0] getNet]
  foreach load $loads {
    if {[$load getNet] ne $root} {
      error "the partitions' $pin pins are not on one net"
    }
  }
  lassign [build_trunk ${pin}_trunk $root $loads $trunk_stages $trunk_y] instances nets
  foreach net $nets {
    assign_ndr -ndr trunk_rule -net [$net getName]
  }
  lappend trunk_nets {*}$nets
  lappend trunk_cells {*}$instances
  puts "trunk $pin: [llength $instances] buffers from [$root getName]"
}
foreach inst $trunk_cells {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# ---------------------------------------------------------------------------
# Clock generator cells
# ---------------------------------------------------------------------------

# The cells that derive the partition clocks: the mux cells, and behind them
# the divider flops with their inverters and the matching buffer. They take
# the clock cells' flavor, which shortens every partition clock by the same
# cells. The matching buffer becomes a plain one, and delay buffers bring it
# to the divider's clock-to-output later on.
set keep {}
foreach inst [$block getInsts] {
  if {[string match $clock_mux_cells [$inst getName]]} {
    lappend keep $inst {*}[driver_chain [$inst findITerm B1]]
  }
}
foreach inst $keep {
  set master [[$inst getMaster] getName]
  if {[string match *u_match_buffer* [$inst getName]]} {
    set master $match_buffer_cell
  }
  set fast [string map [list _ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL] $master]
  if {$fast ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $fast]
  }
}

# The clk_core pin's driver sees one root buffer, which gives the generator's
# cells a sharp edge.
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root [place_buffer $clock_pin_buffer clk_core_root $port_net [$port_net getITerms] \
            [list [to_microns [$pin_box xMin]] [to_microns [$pin_box yMin]]]]
set root_net [[$root findITerm Y] getNet]
set_dont_touch [sta::db_inst_to_sta $root]
set_dont_touch [get_nets [$port_net getName]]

# ---------------------------------------------------------------------------
# Own clk_core branch
# ---------------------------------------------------------------------------

# Every other sink of the root net, SRAMs included, moves to a branch behind
# the partitions' mux, so that the top's registers follow the partitions'
# clk_core in both modes. The branch is delayed later to meet the
# partitions' arrival.
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ni $keep && [$iterm getInst] ne $root && [$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set core_mux_cell [$block findInst u_clock_gen.u_core_mux.u_cell]
set core_mux_net [[$core_mux_cell findITerm Y] getNet]
set branch [place_buffer $branch_buffer clk_core_branch $core_mux_net $loads [pin_location [$core_mux_cell findITerm Y]]]
set_dont_touch [sta::db_inst_to_sta $branch]
set_dont_touch [get_nets [$root_net getName]]
set_dont_touch [get_nets [$core_mux_net getName]]
foreach inst $keep {
  set_dont_touch [sta::db_inst_to_sta $inst]
}
puts "clk_core root keeps [llength $keep] cells of the clock generator; [llength $loads] sinks move to the branch"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The tree builder takes the branch, clk_evt and clk_ring with the nets
# behind their clock gates. The root, the generator's cells and the trunks
# are dont_touch, so the divided clocks keep their early start.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_tree_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------

# Mean arrival at the partitions' registers: at their pins, plus the
# partition's own tree as its slow view gives it
set partition_latency {}
foreach pin {clk_core clk_port} {
  dict set partition_latency $pin [liberty_tree_latency [string map [list @corner $corner] [lindex $macro_libs end]] $pin]
}

proc pin_arrival {pin} {
  global partitions corner
  set total 0.0
  foreach inst $partitions {
    set total [expr {$total + [clock_pin_arrival [get_pins [$inst getName]/$pin] $pin $corner]}]
  }
  return [expr {$total / [llength $partitions]}]
}

proc partition_arrival {pin} {
  global partition_latency
  return [expr {[pin_arrival $pin] + [dict get $partition_latency $pin]}]
}

# The matching buffer in the clock generator is faster than the divider
# flop and its inverter. Delay buffers go behind it, ahead of the mux
# input that only the functional mode selects, until both clocks reach the
# partition pins together. The shift mode passes neither, so its balance
# stays as the trunks give it.
proc pin_gap {} {
  return [expr {[pin_arrival clk_port] - [pin_arrival clk_core]}]
}
set core_mux [net_driver [[[$block findInst clk_core_trunk_0_] findITerm A] getNet]]
set match_net [pin_net $core_mux B1]
set match_buffer [sta::db_inst_to_sta [net_driver $match_net]]
unset_dont_touch $match_buffer
lassign [delay_net [$match_net getName] $delay_buffer match_delay pin_gap] gap_before gap_after count
set_dont_touch $match_buffer
puts [format "trunk balance: clk_port after clk_core at the partition pins by %.1f ps, then %.1f ps with %d delay buffers" \
        $gap_before $gap_after $count]

# The branch gets delay buffers behind its root buffer until the top's own
# registers and SRAMs meet the partitions' registers.
set own_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] ne $partition && $inst ni $keep} {
    lappend own_pins $pin
  }
}
proc branch_gap {} {
  global own_pins corner
  return [expr {[partition_arrival clk_core] - [lindex [arrival_spread $own_pins clk_core $corner] 1]}]
}
unset_dont_touch [sta::db_inst_to_sta $branch]
lassign [delay_net [[[$branch findITerm Y] getNet] getName] $delay_buffer branch_delay branch_gap] gap_before gap_after count
set_dont_touch [sta::db_inst_to_sta $branch]
puts [format "branch balance: partition registers after the top's by %.1f ps, then %.1f ps with %d delay buffers" \
        $gap_before $gap_after $count]

# Where the top's own tree is the longer one, both trunks get the same delay
# buffers behind their first stage, which keeps their balance. They are the
# first stage's cell, since they drive its load.
proc trunk_gap {} {
  return [expr {-[branch_gap]}]
}
set trunk_root [[$block findInst clk_core_trunk_0_] findITerm Y]
set port_root [[$block findInst clk_port_trunk_0_] findITerm Y]
foreach iterm [list $trunk_root $port_root] {
  unset_dont_touch [sta::db_inst_to_sta [$iterm getInst]]
  unset_dont_touch [get_nets [[$iterm getNet] getName]]
}
set trunk_delay_buffer [lindex $trunk_stages 0]
lassign [delay_net [[$trunk_root getNet] getName] $trunk_delay_buffer core_trunk_delay trunk_gap] gap_before gap_after count
for {set index 0} {$index < $count} {incr index} {
  set_dont_touch [insert_buffer -buffer_cell $trunk_delay_buffer -net [[$port_root getNet] getName] \
                    -buffer_name port_trunk_delay_$index -net_name port_trunk_delay_${index}_net]
}
foreach iterm [list $trunk_root $port_root] {
  set_dont_touch [sta::db_inst_to_sta [$iterm getInst]]
  set_dont_touch [get_nets [[$iterm getNet] getName]]
}
puts [format "trunk delay: the top's registers after the partitions' by %.1f ps, then %.1f ps with %d delay buffers on each trunk" \
        $gap_before $gap_after $count]
report_clock_latency -include_internal_latency -scenes $corner

# ---------------------------------------------------------------------------
# Scan enable trees
# ---------------------------------------------------------------------------

# The tree builder moves clock gates to their registers, away from the
# scan_en tree that placement built for their test enables. The repair with
# the case analysis lifted sees the loads of those nets; their wires are
# mended in the ECO.
lift_case_ports
repair_design
