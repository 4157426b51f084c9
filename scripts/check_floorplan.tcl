if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb [file join [file dirname [info script]] .. build flow place.odb]
}
if {![file exists $odb]} {
  puts "FAIL database $odb not found"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set centre_x [expr {($die_x1 + $die_x2) / 2.0}]
set centre_y [expr {($die_y1 + $die_y2) / 2.0}]

# outline 1.25 wide to 1 tall
set ratio [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
result outline [expr {abs($ratio - 1.25) < 0.001}] [format "die %.3f x %.3f um, ratio %.4f" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $ratio]

# utilization at first placement
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $used / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]
# each level is held to its own planned figure: 46% for the two released outlines, 56% for
# the compact one
set planned $::env(CHECK_UTILIZATION)
result utilization [expr {abs($utilization - $planned) <= 1.0}] [format "%.2f%% (%s +- 1)" $utilization $planned]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# keep-out 14 um square at (+20, -15) from the centre, 1 um halo for cells
set keepout [list [expr {$centre_x + 13.0}] [expr {$centre_y - 22.0}] \
  [expr {$centre_x + 27.0}] [expr {$centre_y - 8.0}]]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set halo [list [expr {$keep_x1 - 1.0}] [expr {$keep_y1 - 1.0}] [expr {$keep_x2 + 1.0}] [expr {$keep_y2 + 1.0}]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $halo]} {
    lappend intruders [$inst getName]
  }
}
result keepout_cells [expr {![llength $intruders]}] \
  "[llength $intruders] instances in the keep-out or its halo [lrange $intruders 0 4]"

set covered {}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  lassign [box $rect] x1 y1 x2 y2
  if {$x1 <= $keep_x1 + 0.001 && $y1 <= $keep_y1 + 0.001 && $x2 >= $keep_x2 - 0.001 && $y2 >= $keep_y2 - 0.001} {
    lappend covered [[$rect getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4} {
  if {$layer ni $covered} {
    lappend missing $layer
  }
}
result keepout_obstruction [expr {![llength $missing]}] "routing obstruction over the keep-out on M1-M4, missing: $missing"

set hard 0
foreach blockage [$block getBlockages] {
  lassign [box [$blockage getBBox]] x1 y1 x2 y2
  if {![$blockage isSoft] && $x1 <= [lindex $halo 0] + 0.001 && $y1 <= [lindex $halo 1] + 0.001 &&
      $x2 >= [lindex $halo 2] - 0.001 && $y2 >= [lindex $halo 3] - 0.001} {
    incr hard
  }
}
result keepout_blockage [expr {$hard > 0}] "$hard hard placement blockages cover the keep-out and halo"

# supply shapes on M1 to M4 stop at the keep-out
set inside 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result supply_$net_name 0 "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps [box $shape] $keepout]} {
        incr inside
      }
    }
  }
}
result keepout_supply [expr {$inside == 0}] "$inside supply shapes on M1-M4 inside the keep-out"

# pins by edge
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend sides [list $name none "" 0 0]
    continue
  }
  set shape [lindex [$bpin getBoxes] 0]
  lassign [box $shape] x1 y1 x2 y2
  if {$x1 <= $die_x1 + 0.001} {
    set side west
  } elseif {$x2 >= $die_x2 - 0.001} {
    set side east
  } elseif {$y2 >= $die_y2 - 0.001} {
    set side north
  } elseif {$y1 <= $die_y1 + 0.001} {
    set side south
  } else {
    set side inside
  }
  lappend sides [list $name $side [[$shape getTechLayer] getName] [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
set wrong {}
foreach pin $sides {
  lassign $pin name side layer x y
  switch -glob -- $name {
    req_* - res_* {
      set want west
      set want_layer M4
    }
    fill_* {
      set want north
      set want_layer M5
    }
    default {
      set want south
      set want_layer M5
    }
  }
  if {$side ne $want || $layer ne $want_layer} {
    lappend wrong "$name ($side $layer)"
  }
  if {$name in {clk rst_n} && abs($x - $centre_x) > 0.05 * ($die_x2 - $die_x1)} {
    lappend wrong "$name [format %.1f [expr {$x - $centre_x}]] um from the middle"
  }
}
result pin_sides [expr {![llength $wrong]}] "[llength $sides] pins, misplaced: [lrange $wrong 0 9]"

# SRAMs in facing pairs against the north and south edges, address pins toward the middle
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set problems {}
if {[llength $srams] != 8} {
  lappend problems "[llength $srams] SRAMs instead of 8"
}
set faces {}
foreach inst $srams {
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  set orient [$inst getOrient]
  set name [$inst getName]
  if {($y1 + $y2) / 2.0 > $centre_y} {
    set allowed {MX R180}
    if {abs($y2 - $core_y2) > 0.5} {
      lappend problems "$name is not against the north edge"
    }
  } else {
    set allowed {R0 MY}
    if {abs($y1 - $core_y1) > 0.5} {
      lappend problems "$name is not against the south edge"
    }
  }
  if {$orient ni $allowed} {
    lappend problems "$name is $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {$orient in {R0 MX}} {
    dict lappend faces west [list $name $x1 $y1]
  } else {
    dict lappend faces east [list $name $x2 $y1]
  }
}
set quadrants {}
foreach east_face [expr {[dict exists $faces east] ? [dict get $faces east] : {}}] {
  lassign $east_face name x y
  set partner ""
  foreach west_face [expr {[dict exists $faces west] ? [dict get $faces west] : {}}] {
    lassign $west_face other other_x other_y
    set gap [expr {$other_x - $x}]
    if {abs($other_y - $y) < 0.01 && $gap >= 10.0 && $gap <= 14.0} {
      set partner $other
      dict set quadrants [expr {$x > $centre_x}][expr {$y > $centre_y}] 1
    }
  }
  if {$partner eq ""} {
    lappend problems "$name faces no SRAM across a 10 to 14 um channel"
  }
}
if {[dict size $quadrants] != 4} {
  lappend problems "facing pairs in [dict size $quadrants] quadrants"
}
result macros [expr {![llength $problems]}] "[llength $srams] SRAMs, problems: $problems"

# routing layers: signals M1-M7 and the supply grid on M8-M9, which may hold only its via
# stacks between M3 and M7, with the short fill pads that pdngen adds between their cuts
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
result signal_layers [expr {$min_layer >= 1 && $max_layer <= 7 && $max_layer >= 2}] \
  "routing levels $min_layer to $max_layer (M1-M7 allowed)"
set wrong_layers {}
set grid_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set stack_fill [expr {[$shape getWireShapeType] eq "DRCFILL" &&
        max([$shape getDX], [$shape getDY]) <= 2.0 * $dbu}]
      if {$stack_fill} continue
      dict set grid_layers $layer 1
      if {$layer ni {M1 M2 M8 M9}} {
        dict set wrong_layers $layer 1
      }
    }
  }
}
result grid_layers [expr {![dict size $wrong_layers] && [dict exists $grid_layers M9]}] \
  "supply wires beside via stacks on [lsort [dict keys $grid_layers]], outside M1 M2 M8 M9: [dict keys $wrong_layers]"

# every flop a scan flop
set plain {}
set scan 0
set unwired 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        incr unwired
      }
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
result scan_flops [expr {![llength $plain] && $scan > 0 && $unwired == 0}] \
  "$scan SDFH flops, [llength $plain] other flops [lrange $plain 0 4], $unwired open SE or SI pins"

# Unit regions, where the variant has them (CHECK_REGIONS lists unit=region pairs): each
# in the middle band between the SRAM rows, clear of the keep-out and its halo and of the
# other regions, with every cell assigned to it inside it
if {[info exists ::env(CHECK_REGIONS)]} {
  set band_y1 $core_y1
  set band_y2 $core_y2
  foreach inst $srams {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    if {$y1 > $centre_y} {
      set band_y2 [expr {min($band_y2, $y1)}]
    } else {
      set band_y1 [expr {max($band_y1, $y2)}]
    }
  }
  # The regions steer global placement only, so the legalizer may move a cell at an edge a
  # few tenths of a micron across it.
  set legalizer_reach 1.0
  set boxes {}
  foreach pair $::env(CHECK_REGIONS) {
    lassign [split $pair =] unit name
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      result region_$name 0 "no region $name"
      continue
    }
    set boundaries [$region getBoundaries]
    if {[llength $boundaries] != 1} {
      result region_$name 0 "[llength $boundaries] boxes, expected one"
      continue
    }
    set rbox [box [lindex $boundaries 0]]
    lassign $rbox x1 y1 x2 y2
    set problems {}
    if {$y1 < $band_y1 || $y2 > $band_y2 || $x1 < $core_x1 || $x2 > $core_x2} {
      lappend problems "outside the middle band"
    }
    if {[overlaps $rbox $halo]} {
      lappend problems "over the keep-out's halo"
    }
    foreach other $boxes {
      if {[overlaps $rbox $other]} {
        lappend problems "over another region"
      }
    }
    lappend boxes $rbox
    set members 0
    set outside 0
    set unit_cells 0
    foreach inst [$block getInsts] {
      if {[string match "$unit/*" [$inst getName]]} {
        incr unit_cells
      }
      if {[$inst getRegion] eq "NULL" || [[$inst getRegion] getName] ne $name} continue
      incr members
      lassign [box [$inst getBBox]] cx1 cy1 cx2 cy2
      if {$cx1 < $x1 - $legalizer_reach || $cy1 < $y1 - $legalizer_reach ||
          $cx2 > $x2 + $legalizer_reach || $cy2 > $y2 + $legalizer_reach} {
        incr outside
      }
    }
    # buffers that repair adds under the unit's name join no region
    if {$members < 0.9 * $unit_cells} {
      lappend problems "$members of $unit_cells cells of $unit in the region"
    }
    if {$outside} {
      lappend problems "$outside of its cells placed over $legalizer_reach um outside it"
    }
    result region_$name [expr {![llength $problems]}] [format \
      "%s: (%.2f, %.2f) to (%.2f, %.2f) um from the centre, %d of %d cells in it, problems: %s" \
      $unit [expr {$x1 - $centre_x}] [expr {$y1 - $centre_y}] [expr {$x2 - $centre_x}] \
      [expr {$y2 - $centre_y}] $members $unit_cells $problems]
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed on $odb"
  exit 1
}
puts "check_floorplan: all checks passed on $odb"
