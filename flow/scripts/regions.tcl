source [file join [file dirname [info script]] libraries.tcl]

# runs on the scan stage's database, since the scan swap replaces every flop instance
read_db $::env(HOOK_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
set centre_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2.0}]

# middle band between the SRAM rows
set band_bottom [um [$core yMin]]
set band_top [um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] > $centre_y} {
    set band_top [expr {min($band_top, [um [$box yMin]])}]
  } else {
    set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
  }
}

# the monitor keep-out is the one placement blockage, halo included
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the keep-out as the one placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_west [um [$keepout xMin]]

# unit areas, each flop counted as its scan twin
proc unit_cells {pattern} {
  set cells {}
  set area 0.0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      set master [$::db findMaster SDFH$drive$suffix]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
  }
  if {![llength $cells]} {
    error "no cells match $pattern"
  }
  return [list $cells $area]
}

# Cells fill this share of a region, near the placer's target density of 0.60 with taps,
# because at half fill the tags spread too far for their fill-to-list paths and the middle
# band left no room for the compare and reduction. The compact outline fills them to 0.75,
# near its placer's density of 0.70, so that the front end keeps the west of the band (see
# run 29's record).
set region_fill 0.65
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
  set region_fill 0.75
}
set margin 1.0
set clearance 2.0

# The global placer honours a region only through a group of cells under it, and the
# groups are removed again before legalization.
proc make_region {name cells x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "regions: %s (%.2f, %.2f) to (%.2f, %.2f) um from the die centre, %d cells" $name \
    [expr {$x1 - $::centre_x}] [expr {$y1 - $::centre_y}] [expr {$x2 - $::centre_x}] \
    [expr {$y2 - $::centre_y}] [llength $cells]]
}

# The crossbar takes the whole height of the middle band, with its east edge just west of
# the keep-out's halo, so that it is central to the four SRAM pairs without covering the
# keep-out. Its wires to the east pairs cross the keep-out on M5 to M7.
lassign [unit_cells u_crossbar/*] crossbar_cells crossbar_area
set y1 [expr {$band_bottom + $margin}]
set y2 [expr {$band_top - $margin}]
set x2 [expr {$keepout_west - $clearance}]
set x1 [expr {$x2 - $crossbar_area / ($region_fill * ($y2 - $y1))}]
if {$x1 < [um [$core xMin]] + 30.0} {
  error [format "crossbar region reaches x = %.2f um, beyond the west SRAM pairs" [expr {$x1 - $centre_x}]]
}
make_region crossbar $crossbar_cells $x1 $y1 $x2 $y2
puts [format "regions: crossbar %.1f um2 of cells in %.1f um2" $crossbar_area \
  [expr {($x2 - $x1) * ($y2 - $y1)}]]

# The tags sit beside the crossbar on its east side, north of the keep-out, under the
# north-east pair's banks and next to the fill port, because the gap between the north
# pairs holds only half their area at this fill.
lassign [unit_cells u_tile_tags/*] tags_cells tags_area
set tx1 [expr {$x2 + $clearance}]
set ty1 [expr {[um [$keepout yMax]] + $clearance}]
set ty2 $y2
set tx2 [expr {$tx1 + $tags_area / ($region_fill * ($ty2 - $ty1))}]
if {$tx2 > [um [$core xMax]] - 30.0} {
  error [format "tags region reaches x = %.2f um, beyond the east SRAM pairs" [expr {$tx2 - $centre_x}]]
}
make_region tags $tags_cells $tx1 $ty1 $tx2 $ty2
puts [format "regions: tags %.1f um2 of cells in %.1f um2" $tags_area \
  [expr {($tx2 - $tx1) * ($ty2 - $ty1)}]]

write_db $::env(HOOK_ODB)
