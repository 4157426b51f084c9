source [file join [file dirname [info script]] libraries.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_slow_corner
read_verilog $flow_dir/synth.v
link_design malbork_csf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# cell area with every flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "fakeram_256x64"} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $srams] != 8} {
  error "expected 8 fakeram_256x64 instances, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# core from utilization, die 1.25 wide to 1 tall with an equal margin. Taps and endcaps
# take about 0.6% of the core, and the die height h solves (1.25 h - 2 m)(h - 2 m) = core.
# The compact outline (OUTLINE=compact) is instead the largest die of at most die_goal at
# that ratio: its row count is rounded down, so that the goal holds.
set compact [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"}]
set utilization 0.46
set aspect 1.25
set margin 2.16
set row_height 0.27
set site_width 0.054
set tap_share 0.006
set die_goal 40000.0
set core_target [expr {($cell_area + $sram_area) / ($utilization - $tap_share)}]
if {$compact} {
  set rows [expr {int(floor((sqrt($die_goal / $aspect) - 2.0 * $margin) / $row_height))}]
  while {$aspect * pow(0.004 * ceil(($rows * $row_height + 2.0 * $margin) / 0.004), 2) > $die_goal} {
    incr rows -1
  }
} else {
  set a $aspect
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set rows [expr {int(ceil(($die_height - 2.0 * $margin) / $row_height))}]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {0.004 * ceil(($core_height + 2.0 * $margin) / 0.004)}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_left [expr {$site_width * round(($die_width - $core_width) / 2.0 / $site_width)}]
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
if {$compact} {
  set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height) + $tap_share}]
  puts [format "floorplan: compact outline, die %.1f um2 of at most %.1f um2" \
    [expr {$die_width * $die_height}] $die_goal]
  if {$die_width * $die_height > $die_goal} {
    error "die over its goal of $die_goal um2"
  }
}
puts [format "floorplan: cells %.1f um2 with scan flops, SRAMs %.1f um2, tap allowance %.1f%%" \
  $cell_area $sram_area [expr {100.0 * $tap_share}]]
if {$compact} {
  puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), %.1f um2, %.1f%% planned" \
    $core_width $core_height $rows $sites [expr {$core_width * $core_height}] [expr {100.0 * $utilization}]]
} else {
  puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), %.1f um2 for %.1f um2 at %.0f%%" \
    $core_width $core_height $rows $sites [expr {$core_width * $core_height}] $core_target \
    [expr {100.0 * $utilization}]]
}
puts [format "floorplan: die %.3f x %.3f um, ratio %.4f" $die_width $die_height \
  [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# die centre
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

# SRAMs in facing pairs, one pair in each quadrant against the north or south edge.
# In orientation N the pins sit on the west edge with address and clock at the top, so
# these orientations turn every address pin toward the channel and the middle band.
set sram_width 16.72
set sram_height 42.0
set channel 12.0

# Bump pads as the power grid stage places them: one bump for each rail on a 40 um grid
# centred on the die, whose 16 um pad feeds an M9 strap pair (two 1.6 um straps 5 um apart)
# whose straps lie under it, kept 50 nm inside its edge. Every SRAM needs a pair over it,
# each strap a strap width inside its outline, under a pad, and the rows between the outer
# SRAMs and the core's edges need a pair under a pad as well, else the grid stage stops.
set bump_pitch 40.0
set bump_pad 16.0
set m9_width 1.6
set m9_pair [expr {$m9_width + 3.4}]
set sram_halo 1.08
set bumps {}
for {set x [expr {fmod($die_width / 2.0, $bump_pitch)}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bumps $x
}
proc pad_reaches {low high} {
  foreach bump $::bumps {
    set pad_low [expr {max($low, $bump - $::bump_pad / 2.0 + $::m9_pair / 2.0 + 0.05)}]
    set pad_high [expr {min($high, $bump + $::bump_pad / 2.0 - $::m9_pair / 2.0 - 0.05)}]
    if {$pad_low <= $pad_high} {
      return 1
    }
  }
  return 0
}
proc pair_centre_x {offset} {
  return [expr {$::core_left + $::site_width * round(($::centre_x + $offset - $::core_left) / $::site_width)}]
}
# the SRAMs and outer rows that no pad reaches with the pairs at offset, empty if none
proc pads_missed {offset} {
  set missed {}
  foreach side {-1 1} {
    set centre [pair_centre_x [expr {$side * $offset}]]
    foreach x0 [list [expr {$centre - $::channel / 2.0 - $::sram_width}] [expr {$centre + $::channel / 2.0}]] {
      set x1 [expr {$x0 + $::sram_width}]
      if {![pad_reaches [expr {$x0 + $::m9_width + $::m9_pair / 2.0}] [expr {$x1 - $::m9_width - $::m9_pair / 2.0}]]} {
        lappend missed [format "SRAM at x = %.3f um" $x0]
      }
    }
    set inner [expr {$::m9_pair / 2.0 + $::m9_width / 2.0}]
    if {$side < 0} {
      set low [expr {$::core_left + $inner}]
      set high [expr {$centre - $::channel / 2.0 - $::sram_width - $::sram_halo - $inner}]
    } else {
      set low [expr {$centre + $::channel / 2.0 + $::sram_width + $::sram_halo + $inner}]
      set high [expr {$::core_right - $inner}]
    }
    if {![pad_reaches $low $high]} {
      lappend missed [format "rows from %.3f to %.3f um" $low $high]
    }
  }
  return $missed
}

# The released outlines keep their pairs a quarter of the core width from the centre. The
# compact outline takes the middle of the span of offsets, on the site grid, at which every
# pad is reached (see the design review, R17). FLOORPLAN_PAIR_OFFSET sets the offset for the
# check's own test.
set pair_offset [expr {$core_width / 4.0}]
if {$compact} {
  set fits {}
  for {set step -400} {$step <= 400} {incr step} {
    set offset [expr {$core_width / 4.0 + $step * $site_width}]
    if {![llength [pads_missed $offset]]} {
      lappend fits $offset
    }
  }
  if {![llength $fits]} {
    error "floorplan: no pair offset puts every SRAM and the outer rows under a bump pad"
  }
  set pair_offset [lindex $fits [expr {[llength $fits] / 2}]]
  puts [format "floorplan: pairs under the pads for offsets %.3f to %.3f um, %.3f um taken" \
    [lindex $fits 0] [lindex $fits end] $pair_offset]
}
if {[info exists ::env(FLOORPLAN_PAIR_OFFSET)]} {
  set pair_offset $::env(FLOORPLAN_PAIR_OFFSET)
}
set missed [pads_missed $pair_offset]
if {[llength $missed]} {
  error [format "floorplan: pairs at %.3f um from the centre, no bump pad reaches %s" $pair_offset [join $missed {, }]]
}
puts [format "floorplan: SRAM pairs %.3f um either side of the centre, every SRAM's strap pair under a bump pad" $pair_offset]
set pairs [list \
  [list -$pair_offset north R180 MX] \
  [list $pair_offset north R180 MX] \
  [list -$pair_offset south MY R0] \
  [list $pair_offset south MY R0]]
# The SRAM pins are 24 nm squares on M4, on the track grid when the macro stands in N. A
# north SRAM is mirrored in y, so it drops just far enough below the core edge to put its
# pins back on the M4 tracks; off the tracks the router found no path to them.
set m4_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [$m4_tracks getGridY]
set track_origin [lindex $track_y 0]
set track_step [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
set sram_master [[lindex $srams 0] getMaster]
set pin_box [[$sram_master findMTerm {wd_in[0]}] getBBox]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach inst $srams {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $pin_centre) % $track_step != 0} {
      error "SRAM pin [$mterm getName] is off the M4 pitch of the other pins"
    }
  }
  break
}
set top_origin [expr {[dbu $core_top] - [$sram_master getHeight]}]
set north_drop [expr {double(($top_origin + [$sram_master getHeight] - $pin_centre - $track_origin) % $track_step) / $dbu}]
puts [format "floorplan: north SRAMs %.3f um below the core edge for their pins' tracks" $north_drop]

set index 0
foreach pair $pairs {
  lassign $pair offset edge west_orient east_orient
  set pair_centre [expr {$core_left + $site_width * round(($centre_x + $offset - $core_left) / $site_width)}]
  set west_x [expr {$pair_centre - $channel / 2.0 - $sram_width}]
  set east_x [expr {$pair_centre + $channel / 2.0}]
  if {$edge eq "north"} {
    set y [expr {$core_top - $sram_height - $north_drop}]
  } else {
    set y $core_bottom
  }
  foreach x [list $west_x $east_x] orient [list $west_orient $east_orient] {
    set inst [lindex $srams $index]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    if {[[$inst getBBox] xMin] != [dbu $x] || [[$inst getBBox] yMin] != [dbu $y]} {
      error "[$inst getName] landed away from ($x, $y)"
    }
    puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] $orient \
      [expr {$x - $centre_x}] [expr {$y - $centre_y}]]
    incr index
  }
}

# macro legality
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $core_left] || [$box xMax] > [dbu $core_right] ||
      [$box yMin] < [dbu $core_bottom] || [$box yMax] > [dbu $core_top]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# monitor keep-out, 14 um square at (+20, -15), with a 1 um halo for cells and M1 to M4
# obstructed over it
set keepout_x [expr {$centre_x + 20.0 - 7.0}]
set keepout_y [expr {$centre_y - 15.0 - 7.0}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + 14.0}] [expr {$keepout_y + 14.0}]]
set halo 1.0
lassign $keepout x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block [dbu [expr {$x1 - $halo}]] [dbu [expr {$y1 - $halo}]] \
  [dbu [expr {$x2 + $halo}]] [dbu [expr {$y2 + $halo}]]]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $name] \
    [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
puts [format "floorplan: keep-out (%.3f %.3f) to (%.3f %.3f), halo %.1f um" {*}$keepout $halo]

# rows are cut by hand at the keep-out and its halo, because cut_rows only sees macros,
# so the rails stop at its edge too
set cut_left [dbu [expr {$x1 - $halo}]]
set cut_right [dbu [expr {$x2 + $halo}]]
set cut_bottom [dbu [expr {$y1 - $halo}]]
set cut_top [dbu [expr {$y2 + $halo}]]
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} continue
  if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_left - $x) / $site_dbu}]
  set east_start [expr {$x + $site_dbu * int(ceil(double($cut_right - $x) / $site_dbu))}]
  set east_sites [expr {($end - $east_start) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
  }
}

# rows and taps
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins in bit order, on M4 along the west edge and M5 along north and south, each edge
# centred except that clk sits at the middle of the south edge
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc place_edge {edge layer pitch pins first} {
  set length 0.24
  set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
  foreach name $pins {
    if {$name eq ""} {
      set first [expr {$first + $pitch}]
      continue
    }
    switch $edge {
      west {
        set location [list [expr {$length / 2.0}] $first]
        set size [list $length 0.024]
      }
      north {
        set location [list $first [expr {$::die_height - $length / 2.0}]]
        set size [list 0.024 $length]
      }
      south {
        set location [list $first [expr {$length / 2.0}]]
        set size [list 0.024 $length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set first [expr {$first + $pitch}]
  }
}

set west [concat res_valid res_ready [bus res_data 32] {{} {} {} {} {} {} {} {}} \
  req_valid req_ready [bus req_data 128]]
set west_pitch 0.576
place_edge west M4 $west_pitch $west [expr {$centre_y - $west_pitch * ([llength $west] - 1) / 2.0}]

set north [concat fill_req_valid fill_req_ready [bus fill_req_tile 20] {{} {} {} {}} \
  fill_valid fill_ready [bus fill_data 256]]
set north_pitch 0.192
place_edge north M5 $north_pitch $north [expr {$centre_x - $north_pitch * ([llength $north] - 1) / 2.0}]

set axi [concat s_axi_awvalid s_axi_awready [bus s_axi_awaddr 8] s_axi_wvalid s_axi_wready \
  [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 8] s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] \
  [bus s_axi_rresp 2]]
set south [concat $axi {{} {} {} {}} aclk aresetn clk rst_n {{} {} {} {}} scan_mode scan_en \
  [bus scan_in 16] [bus scan_out 16]]
set south_pitch 0.288
set clock_index [lsearch -exact $south clk]
place_edge south M5 $south_pitch $south [expr {$centre_x - $south_pitch * $clock_index}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# utilization as placed so far
set core_area [expr {$core_width * $core_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set used [expr {$used + $area}]
}
puts [format "floorplan: utilization %.2f%% with taps and scan flops" [expr {100.0 * $used / $core_area}]]

write_db $flow_dir/floorplan.odb
