# ---------------------------------------------------------------------------
# floorplan.tcl : port partition outline, pins and power grid
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db [ord::get_db]
set site [find_site $site_name]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]

# Side from the scan netlist and its growth in placement
lassign [scan_netlist_area ""] scan_area scan_flops
set cell_area [expr {$scan_area * $placement_growth}]
set side [expr {sqrt($cell_area / $utilization)}]
set tap_area [tap_area [expr {$side * $side}] [expr {$side / $row_height}] $tap_distance $row_height [$db findMaster $tap_cell]]
set side [expr {sqrt(($cell_area + $tap_area) / $utilization)}]

# Rows first, then the width that the area needs on them
set core_height [expr {ceil($side / $row_height) * $row_height}]
set core_width  [expr {ceil(($cell_area + $tap_area) / $utilization / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "outline: %d scan flops, %.1f um2 of cells, %.1f placed, %.1f taps, core %.3f x %.3f um" \
        $scan_flops $scan_area $cell_area $tap_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Pins
foreach {side from to patterns} $pin_rows {
  switch $side {
    bottom { set edge 0.0;         set length $die_width;  set layer $pin_layer_across }
    top    { set edge $die_height; set length $die_width;  set layer $pin_layer_across }
    left   { set edge 0.0;         set length $die_height; set layer $pin_layer_along }
    right  { set edge $die_width;  set length $die_height; set layer $pin_layer_along }
  }
  place_pin_row [ports_in_order $patterns] $side $edge [expr {$from * $length}] [expr {$to * $length}] $layer
}
check_all_pins_placed

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen
