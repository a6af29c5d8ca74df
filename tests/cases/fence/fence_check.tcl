# ---------------------------------------------------------------------------
# fence_check.tcl : fresh read of a fenced DEF and its placement check
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(FENCE_DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $def_file
set block [ord::get_db_block]

# Regions as read
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  puts "region [$region getName]: [$region getRegionType], boxes $boxes"
}
set rows [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
puts "rows: [llength [$block getRows]] at [llength $rows] heights, lowest [lindex $rows 0]"

# Fenced cells against their boxes, by coordinates alone
foreach group [$block getGroups] {
  set inside 0
  set boxes [[$group getRegion] getBoundaries]
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        incr inside
        break
      }
    }
  }
  puts "group [$group getName]: $inside of [llength [$group getInsts]] cells inside a box of [[$group getRegion] getName]"
}

if {[catch {check_placement -verbose} message]} {
  puts "check_placement: FAIL ($message)"
} else {
  puts "check_placement: PASS"
}
