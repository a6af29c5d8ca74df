# ---------------------------------------------------------------------------
# floorplan.tcl : top level outline, macros, pins and power grid
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set partition_master [$db findMaster $partition]
set partition_width  [to_microns [$partition_master getWidth]]
set partition_height [to_microns [$partition_master getHeight]]

# Partition pins on M4 and M5 meet the top's tracks on this grid.
set partition_step [list \
  [common_step $site_width [to_microns [[$tech findLayer $pin_layer_across] getPitch]]] \
  [common_step $row_height [to_microns [[$tech findLayer $pin_layer_along] getPitch]]]]
set y_step [lindex $partition_step 1]

# The partition row stands on the port band: rows under it for the network
# ports' buffers, with the partitions' own halo over them. The band lifts
# the row, and the die's lower half with it, by whole steps of the grid.
set partition_base [expr {ceil($core_margin / $y_step) * $y_step}]
set partition_y [expr {ceil(($core_margin + $port_band_height + $port_band_halo) / $y_step) * $y_step}]
set band_lift [expr {$partition_y - $partition_base}]

# Height for the partition row and the least crossbar strip above it,
# without the band
set row_needs [expr {2 * ($partition_base + $partition_height + $crossbar_strip_least)}]

# Height for the utilization: the top's own scan netlist as it grows in
# placement, its SRAMs and taps
lassign [scan_netlist_area $partition] netlist_area scan_flops
set sram_area 0.0
foreach inst [concat [instances_of $data_sram] [instances_of $tag_sram]] {
  set sram_area [expr {$sram_area + [master_area [$inst getMaster]]}]
}
set cell_area [expr {($netlist_area - $sram_area) * $placement_growth + $sram_area}]
set partition_area [expr {[llength [instances_of $partition]] * $partition_width * $partition_height}]
set area_needs [notched_die_height [expr {$cell_area / $utilization + $partition_area}] $core_margin]
set core_area [expr {1.5 * $area_needs * $area_needs}]
set tap_area [tap_area $core_area [expr {$area_needs / $row_height}] $tap_distance $row_height [$db findMaster $tap_cell]]
set area_needs [notched_die_height [expr {($cell_area + $tap_area) / $utilization + $partition_area}] $core_margin]
puts [format "outline: %d scan flops, %.1f um2 of cells and %.1f of SRAMs, %.1f placed, %.1f taps; height %.3f um for the area, %.3f for the partition row" \
        $scan_flops [expr {$netlist_area - $sram_area}] $sram_area $cell_area $tap_area $area_needs $row_needs]

# A 2:1 outline with its top right quarter notched, and the band under it
set half_height [expr {ceil(max($area_needs, $row_needs) / 2 / $row_height) * $row_height}]
set die_width  [expr {4 * $half_height}]
set notch_y    [expr {$half_height + $band_lift}]
set die_height [expr {2 * $half_height + $band_lift}]
set notch_x    [expr {$die_width / 2}]
puts [format "outline: %.3f x %.3f um, port band lifts the partition row by %.3f um" $die_width $die_height $band_lift]

set inner_x [expr {$notch_x - $core_margin}]
set inner_y [expr {$notch_y - $core_margin}]
set far_x   [expr {$die_width - $core_margin}]
set far_y   [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_margin $core_margin $far_x $core_margin $far_x $inner_y \
                $inner_x $inner_y $inner_x $far_y $core_margin $far_y]
source $platform/openRoad/make_tracks.tcl

# The notch belongs to the event-queue block: no wire of ours crosses it.
# The blockage keeps one spacing off the notch's edges, where its pins lie.
set pin_clearance 0.1
block_routing [list [expr {$notch_x + $pin_clearance}] [expr {$notch_y + $pin_clearance}] $die_width $die_height] \
  [routing_layers_up_to [lindex $signal_layers 1]]

# The crossbar strip narrows to its own height at the notch's inner corner,
# where every wire between partitions 2 and 3 and the bank columns passes.
# Cells there crowd the detailed router's ways through it, so they keep off
# a box about the corner.
lassign $corner_keepout left down right
block_placement [list [list [expr {$inner_x - $left}] [expr {$inner_y - $down}] [expr {$inner_x + $right}] $inner_y]]

# ---------------------------------------------------------------------------
# Partition row along the bottom edge, in port order
# ---------------------------------------------------------------------------

# One pitch on the grid keeps every channel alike. The row starts at the
# host port's strip, nearest the banks and the crossbar.
set partitions [instances_of $partition]
set partition_count [llength $partitions]
set x_step [lindex $partition_step 0]
set partition_pitch [expr {round(($partition_width + $partition_channel) / $x_step) * $x_step}]
set row_left  [expr {ceil(($core_margin + $host_strip_least) / $x_step) * $x_step}]
set row_right [expr {$row_left + ($partition_count - 1) * $partition_pitch + $partition_width}]
if {$row_right + $partition_channel > $die_width - $core_margin} {
  error "partition row ends at $row_right um, past the core"
}
set index 0
foreach inst $partitions {
  place_macro_at $inst [expr {$row_left + $index * $partition_pitch}] $partition_y R0 $partition_step
  incr index
}

# ---------------------------------------------------------------------------
# Bank columns in the upper left quadrant
# ---------------------------------------------------------------------------

set data_width  [to_microns [[$db findMaster $data_sram] getWidth]]
set data_height [to_microns [[$db findMaster $data_sram] getHeight]]
set tag_height  [to_microns [[$db findMaster $tag_sram] getHeight]]
set column_width [expr {2 * $data_width + $bank_channel}]
set sram_step [list $site_width [common_step $row_height [to_microns [[$tech findLayer $pin_layer_along] getPitch]]]]

set data_by_bank {}
foreach inst [instances_of $data_sram] {
  regexp $bank_index [$inst getName] -> bank
  dict lappend data_by_bank $bank $inst
}
set tag_by_bank {}
foreach inst [instances_of $tag_sram] {
  regexp $bank_index [$inst getName] -> bank
  dict set tag_by_bank $bank $inst
}

set bank_count [dict size $data_by_bank]
set columns_right [expr {$inner_x - $event_strip}]
set columns_left  [expr {$columns_right - $bank_count * $column_width - ($bank_count - 1) * $column_gap}]
if {$columns_left - $core_margin < $host_strip_least} {
  error "bank columns leave [expr {$columns_left - $core_margin}] um for the host port"
}
set data_y [expr {$far_y - $data_height}]
set tag_y  [expr {$data_y - $tag_gap - $tag_height}]

set column 0
foreach bank [lsort -integer [dict keys $data_by_bank]] {
  lassign [dict get $data_by_bank $bank] left_sram right_sram
  set x [expr {$columns_left + $column * ($column_width + $column_gap)}]
  set channel_x [expr {$x + $data_width + $bank_channel}]
  place_macro_at $left_sram $x $data_y MY $sram_step
  place_macro_at $right_sram $channel_x $data_y R0 $sram_step
  place_macro_at [dict get $tag_by_bank $bank] $channel_x $tag_y R0 $sram_step
  incr column
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Channels between partitions, and beside the last one, hold no cell. A
# partition's halo over the port band is the band's.
set keep_out {}
foreach inst [concat [instances_of $data_sram] [instances_of $tag_sram]] {
  lappend keep_out [grow_box [instance_box $inst] $macro_halo]
}
foreach inst $partitions {
  lassign [grow_box [instance_box $inst] $macro_halo] x_low y_low x_high y_high
  lappend keep_out [list $x_low [expr {$partition_y - $port_band_halo}] $x_high $y_high]
}
set channel_top [expr {[lindex [instance_box [lindex $partitions 0]] 3] + $macro_halo}]
set previous_right 0
foreach inst $partitions {
  lassign [instance_box $inst] x_low y_low x_high
  lappend keep_out [list $previous_right 0 $x_low $channel_top]
  set previous_right $x_high
}

# Beside the last partition nothing is placed either. Logic there, 50 um
# from the crossbar and under the notch, took cells of the event port and
# the banks, whose wires then crossed partitions 2 and 3.
lappend keep_out [list $previous_right 0 $die_width $channel_top]
cut_rows_around $keep_out

# Clock generator at the middle of the partition row's top edge
set clock_gen_x [expr {($row_left + $row_right) / 2}]
lassign $clock_gen_box box_width box_height
fence_instances clock_gen $clock_gen_cells [list \
  [expr {$clock_gen_x - $box_width / 2}] $channel_top [expr {$clock_gen_x + $box_width / 2}] [expr {$channel_top + $box_height}]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

foreach {from to patterns} $left_pin_rows {
  place_pin_row [ports_in_order $patterns] left 0.0 [expr {$from * $die_height}] [expr {$to * $die_height}] $pin_layer_along
}

# Network pins stand under the partition pins that they feed.
set across [$tech findLayer $pin_layer_across]
set pin_depth [expr {4 * [to_microns [$across getWidth]]}]
foreach name [ports_in_order $network_ports] {
  set x [macro_pin_x [[$block findBTerm $name] getNet] $partition 1]
  if {$x eq ""} {
    error "network port $name reaches no partition pin"
  }
  place_pin -pin_name $name -layer $pin_layer_across -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list [to_microns [$across getWidth]] $pin_depth]
}

# Phase output in the middle channel of the partition row
set middle [expr {$partition_count / 2}]
set channel_from [lindex [instance_box [lindex $partitions [expr {$middle - 1}]]] 2]
set channel_to   [lindex [instance_box [lindex $partitions $middle]] 0]
place_pin_row [ports_in_order $channel_ports] bottom 0.0 $channel_from $channel_to $pin_layer_across

# Event port on the notch, clk_core nearest its inner corner
set side_ports [ports_in_order $notch_side_ports]
place_pin_row $side_ports right $notch_x [expr {$notch_y + $core_margin}] \
  [expr {$notch_y + $core_margin + [llength $side_ports] * $notch_side_pitch}] $pin_layer_along $notch_pin_inset
place_pin_row [ports_in_order $notch_bottom_ports] top $notch_y [expr {$notch_x + $core_margin}] \
  [expr {$notch_x + $core_margin + $notch_bottom_span}] $pin_layer_across $notch_pin_inset
check_all_pins_placed

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $data_sram $tag_sram] -halo $macro_halo
lassign $sram_m5_strap width spacing pitch offset
add_pdn_stripe -grid srams -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition]
add_pdn_connect -grid partitions -layers {M5 M6}
pdngen
