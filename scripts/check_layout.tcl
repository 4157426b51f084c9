source [file join [file dirname [info script]] .. flow scripts libraries.tcl]

if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $flow_dir/final.odb
}
if {[info exists ::env(CHECK_START_ODB)]} {
  set start_odb $::env(CHECK_START_ODB)
} else {
  set start_odb $flow_dir/place.odb
}
foreach file [list $odb $start_odb] {
  if {![file exists $file]} {
    puts "FAIL database $file not found"
    exit 1
  }
}
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# utilization at the start
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
result utilization_start [expr {abs($utilization - 46.0) <= 1.0}] \
  [format "%.2f%% in %s (46 +- 1)" $utilization [file tail $start_odb]]
odb::dbDatabase_destroy $start_db

read_db $odb
read_slow_corner
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# utilization at the end, and the SLVT share of standard cells. Fillers and decaps (LEF
# class CORE SPACER) count in neither, and taps (CORE WELLTAP) count only in the first.
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
result utilization_end [expr {$core_area > 0}] \
  [format "%.2f%% in %s, fillers and decaps left out" [expr {100.0 * $used / $core_area}] [file tail $odb]]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result slvt_share [expr {$cells > 0 && $share <= 32.0}] \
  [format "%.2f%% (%d of %d standard cells, taps, fillers and decaps left out; at most 32%%)" $share $slvt $cells]

# the hard placement blockage nearest the monitor's place, 20 um east and 15 um south of
# the block's centre, must cover the keep-out's 14 um square
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set want_x [expr {$centre_x + 20.0 * $dbu}]
set want_y [expr {$centre_y - 15.0 * $dbu}]
set blockage ""
set distance ""
foreach candidate [$block getBlockages] {
  if {[$candidate isSoft]} continue
  set rect [$candidate getBBox]
  set offset [expr {hypot(([$rect xMin] + [$rect xMax]) / 2.0 - $want_x, ([$rect yMin] + [$rect yMax]) / 2.0 - $want_y)}]
  if {$distance eq "" || $offset < $distance} {
    set blockage [box $rect]
    set distance $offset
  }
}
if {$blockage eq ""} {
  result keepout_blockage 0 "no hard placement blockage"
  set keepout [list $want_x $want_y [expr {$want_x + 1}] [expr {$want_y + 1}]]
  set blockage $keepout
} else {
  lassign $blockage x1 y1 x2 y2
  set found_x [expr {($x1 + $x2) / 2.0}]
  set found_y [expr {($y1 + $y2) / 2.0}]
  set half [expr {7.0 * $dbu}]
  set keepout [list [expr {round($found_x - $half)}] [expr {round($found_y - $half)}] \
    [expr {round($found_x + $half)}] [expr {round($found_y + $half)}]]
  set east [expr {($found_x - $centre_x) / $dbu}]
  set south [expr {($centre_y - $found_y) / $dbu}]
  set width [expr {double($x2 - $x1) / $dbu}]
  set height [expr {double($y2 - $y1) / $dbu}]
  result keepout_blockage [expr {abs($east - 20.0) <= 0.1 && abs($south - 15.0) <= 0.1 && $width >= 14.0 && $height >= 14.0}] \
    [format "%.3f x %.3f um, centre %.3f um east and %.3f um south of the block's centre (14 x 14 at 20, 15)" \
    $width $height $east $south]
}

# no instance overlaps the blockage, halo included
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $blockage]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
result keepout_cells [expr {![llength $intruders]}] \
  "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

# One pass over every shape of every net feeds the keep-out and layer checks. A via
# counts on both of its metal layers.
set top_signal 7
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}
proc via_levels {via} {
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}
proc shape_levels {shape {block_via getVia}} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape $block_via]
    }
    return [via_levels $via]
  }
  set level [[$shape getTechLayer] getRoutingLevel]
  return [list $level $level]
}

set in_keepout {}
set signal_high {}
set signal_nets 0
set unrouted {}
set signal_shapes 0
set signal_top 0
set supply_wrong {}
set supply_layers {}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL" && !$supply && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
  if {$wire ne "NULL"} {
    if {!$supply} {
      incr signal_nets
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lassign [shape_levels $shape] bottom top
        if {$bottom <= 4 && [overlaps [box $shape] $keepout]} {
          lappend in_keepout "$name (M$bottom)"
        }
        if {$supply} {
          dict set supply_wrong "routed wire on M$top" 1
          continue
        }
        incr signal_shapes
        set signal_top [expr {max($signal_top, $top)}]
        if {$top > $top_signal} {
          dict set signal_high $name 1
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      lassign [shape_levels $shape getBlockVia] bottom top
      if {$bottom <= 4 && [overlaps [box $shape] $keepout]} {
        lappend in_keepout "$name (special, M$bottom)"
      }
      if {!$supply} {
        if {$top > $top_signal} {
          dict set signal_high $name 1
        }
        continue
      }
      if {[$shape isVia]} continue

      # rails on M1 and M2, straps on M8 and M9, and the short fill pads that pdngen
      # puts between the cuts of a via stack
      set type [$shape getWireShapeType]
      set pad [expr {$type eq "DRCFILL" && max([$shape getDX], [$shape getDY]) <= 2 * $dbu}]
      if {$pad} continue
      set layer [[$shape getTechLayer] getName]
      dict set supply_layers $layer 1
      if {!($layer in {M8 M9} || ($layer in {M1 M2} && $type eq "FOLLOWPIN"))} {
        dict set supply_wrong "$layer $type" 1
      }
    }
  }
}
result routed [expr {![llength $unrouted]}] \
  "$signal_nets signal nets with wires, [llength $unrouted] with two pins or more and none [lrange $unrouted 0 4]"
result keepout_routing [expr {![llength $in_keepout]}] \
  "[llength $in_keepout] shapes on M1-M4 in the 14 um square [lrange $in_keepout 0 4]"

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        dict set signal_high [$bterm getName] 1
      }
    }
  }
}
result signal_layers [expr {$signal_shapes > 0 && ![dict size $signal_high]}] \
  "$signal_nets routed nets, $signal_shapes shapes, highest M$signal_top, nets or pins above M7: [lrange [dict keys $signal_high] 0 4]"
result supply_layers [expr {![dict size $supply_wrong] && [dict exists $supply_layers M9]}] \
  "wires on [lsort [dict keys $supply_layers]] beside via stacks, not allowed: [dict keys $supply_wrong]"

# pins by edge
lassign [box [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set die_centre [expr {($die_x1 + $die_x2) / 2.0}]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr count
  switch -glob -- $name {
    req_* - res_* {
      set want west
    }
    fill_* {
      set want north
    }
    s_axi_* - scan_* - aclk - aresetn - clk - rst_n {
      set want south
    }
    default {
      lappend wrong "$name (no edge assigned)"
      continue
    }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong "$name (no pin)"
    continue
  }
  lassign [box [lindex [$bpin getBoxes] 0]] x1 y1 x2 y2
  if {$x1 <= $die_x1} {
    set side west
  } elseif {$x2 >= $die_x2} {
    set side east
  } elseif {$y2 >= $die_y2} {
    set side north
  } elseif {$y1 <= $die_y1} {
    set side south
  } else {
    set side inside
  }
  if {$side ne $want} {
    lappend wrong "$name ($side)"
  }

  # the floorplan puts clk and rst_n in the middle of the south edge, next to each other
  if {$name in {clk rst_n} && abs(($x1 + $x2) / 2.0 - $die_centre) > 0.05 * ($die_x2 - $die_x1)} {
    lappend wrong [format "%s %.1f um from the middle" $name [expr {(($x1 + $x2) / 2.0 - $die_centre) / $dbu}]]
  }
}
result pin_sides [expr {$count > 0 && ![llength $wrong]}] "$count pins, misplaced: [lrange $wrong 0 9]"

# crossbar and tags groups at SS with extracted parasitics, the groups as in the
# placement reports
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics [file tail $::env(CHECK_SPEF)]
} elseif {![llength $unrouted]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted in this session"
} else {
  set parasitics ""
}

proc registers_in {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no registers match $pattern"
  }
  return $found
}

group_path -name crossbar -from [registers_in *u_bank/*] -to [registers_in *u_crossbar/*]
group_path -name tags -from [concat [registers_in *u_pass_sequencer/*] [registers_in *u_tile_tags/*]] \
  -to [concat [registers_in *u_tile_tags/*] [registers_in *u_bank/*]]

foreach group {crossbar tags} {
  if {$parasitics eq ""} {
    result setup_$group 0 "no parasitics, since [llength $unrouted] nets are not routed"
    continue
  }
  set ends [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    result setup_$group 0 "no paths in the group"
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  result setup_$group [expr {$slack >= 0.0}] [format "worst slack %.1f ps at SS (%s), %s to %s" $slack $parasitics \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

if {$failures} {
  puts "check_layout: $failures checks failed on $odb"
  exit 1
}
puts "check_layout: all checks passed on $odb"
