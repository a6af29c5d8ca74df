# ---------------------------------------------------------------------------
# picture.tcl : placement or routing picture of a level
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
foreach file [lsort [glob $flow_dir/lib/*.tcl]] {
  source $file
}
source $flow_dir/$design/setup.tcl

set def_file     [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/3_place.def"}]
set picture_file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/place/$design.png"}]
set routed       [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]

read_physical_views
read_def $def_file

# Outlines of cells and macros, units in colour
# A routed level shows its signal wires too, without the supply grid.
proc save_picture {file_name width groups routed} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  if {$routed} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::fit
  set colour 0
  foreach patterns $groups {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $colour
    }
    incr colour
  }

  set die [[ord::get_db_block] getDieArea]
  save_image -resolution [expr {[to_microns [$die dx]] / $width}] $file_name
}

# The picture needs the window's drawing, which only a shown window has.
gui::show [list save_picture [file normalize $picture_file] $picture_width $picture_groups $routed] false
