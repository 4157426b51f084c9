source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set compact [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"}]

# M9 straps go in VDD and VSS pairs placed from the floorplan and the bump array. Bumps stand
# on a 40 um grid centred on the die, and a bump's 16 um pad feeds every strap of its rail
# beneath it, the rule that make check_power_sources also follows for the sign-off.
# Pairs are placed as follows:
#   every SRAM gets a pair over its supply pins, as near its centre as a pad allows
#   each region of rows that a pad reaches gets a pair under it, so that its rails reach a
#   fed strap of each net (see run 10's record)
#   each channel between two SRAMs, which no pad reaches, gets a pair over its middle and
#   M8 ties to the SRAM straps beside it
#   the remaining gaps get pairs evenly, none wider than m9_gap_max
set m9_width 1.6
set m9_pair [expr {$m9_width + 3.4}]
set m9_gap_max 14.6
set bump_pitch 40.0
set bump_pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set bumps {}
for {set x [expr {fmod($die_width / 2.0, $bump_pitch)}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bumps $x
}
set bump_rows {}
for {set y [expr {fmod($die_height / 2.0, $bump_pitch)}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
  lappend bump_rows $y
}

# centre of a pair under a bump's pad, within low to high and nearest to middle, kept 50 nm
# inside the pad's edge so that rounding to the grid leaves both straps under it
proc pair_under_pad {low high middle} {
  set best ""
  foreach bump $::bumps {
    set pad_low [expr {max($low, $bump - $::bump_pad / 2.0 + $::m9_pair / 2.0 + 0.05)}]
    set pad_high [expr {min($high, $bump + $::bump_pad / 2.0 - $::m9_pair / 2.0 - 0.05)}]
    if {$pad_low > $pad_high} continue
    set centre [expr {min(max($middle, $pad_low), $pad_high)}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
      set best $centre
    }
  }
  return $best
}

set centres {}
set sram_centres {}
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  dict lappend sram_rows [list [$box yMin] [$box yMax]] [list $x0 $x1]
  # over the SRAM, with each strap a strap width inside its outline
  set centre [pair_under_pad [expr {$x0 + $m9_width + $m9_pair / 2.0}] \
    [expr {$x1 - $m9_width - $m9_pair / 2.0}] [expr {($x0 + $x1) / 2.0}]]
  if {$centre eq ""} {
    error "pdn: no bump pad reaches [$inst getName]"
  }
  lappend centres $centre
  lappend sram_centres $centre
}

# regions, with each strap wholly over their rows
set regions {}
dict for {span row} $sram_rows {
  lassign $span y0 y1
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend regions [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
}
set channels {}
# an end pair keeps this far inside its region, because pdngen drops every stack of a strap
# at the region's end, where the rows stop at the SRAM's halo
set m9_end_inset 1.0
set region_ends {}
foreach region [lsort -unique $regions] {
  lassign $region x0 x1
  set low [expr {$x0 + $m9_pair / 2.0 + $m9_width / 2.0}]
  set high [expr {$x1 - $m9_pair / 2.0 - $m9_width / 2.0}]
  set middle [expr {($x0 + $x1) / 2.0}]
  set centre [pair_under_pad $low $high $middle]
  if {$centre eq ""} {
    set centre $middle
    lappend channels $centre
  } else {
    lappend region_ends [expr {$low + $m9_end_inset}] [expr {$high - $m9_end_inset}]
  }
  lappend centres $centre
}

# Pairs stand at least m9_pair_min apart, because pdngen leaves out a strap that stands
# 1.6 um from one of the other net.
set m9_pair_min [expr {2.0 * $m9_pair}]

# A region that a pad reaches also gets a pair at each of its ends where no other pair
# stands within m9_pair_min, so that the rows' ends are no more than a pair from a strap of
# each net (see run 11's record).
set core_pairs [list [expr {$core_x0 + $m9_pair / 2.0 + $m9_width}] \
  [expr {$core_x1 - $m9_pair / 2.0 - $m9_width}]]
foreach end $region_ends {
  set free 1
  foreach centre [concat $centres $core_pairs] {
    if {abs($centre - $end) < $m9_pair_min} {
      set free 0
    }
  }
  if {$free} {
    lappend centres $end
  }
}

# The compact outline (OUTLINE=compact) draws 1.21 times run 28's current density from
# feed points on the same bump pitch, so every pad that a pair fits under gets two pairs,
# 10 um apart and centred on it (all four straps under the pad), in place of the SRAM and
# region pairs above; the channels keep theirs. A strap lies wholly over an SRAM, a strap
# width inside its outline, or clear of the SRAM and its halo. The gaps are then filled to
# at most 15 um between pairs, one pair between two pads, so that the M8 ties below reach a
# fed strap of their net with few straps of the other net in between (see the design
# review, R19).
proc strap_legal {x} {
  set s0 [expr {$x - $::m9_width / 2.0}]
  set s1 [expr {$x + $::m9_width / 2.0}]
  if {$s0 < $::core_x0 || $s1 > $::core_x1} {
    return 0
  }
  foreach box $::sram_boxes {
    lassign $box x0 x1
    if {$s1 <= $x0 - $::sram_halo || $s0 >= $x1 + $::sram_halo} continue
    if {$x >= $x0 + $::m9_width && $x <= $x1 - $::m9_width} continue
    return 0
  }
  return 1
}
proc pair_legal {centre} {
  return [expr {[strap_legal [expr {$centre - $::m9_pair / 2.0}]] && [strap_legal [expr {$centre + $::m9_pair / 2.0}]]}]
}
if {$compact} {
  set m9_gap_max 15.0
  set sram_halo 1.08
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  set sram_boxes [lsort -unique $sram_boxes]
  set centres $channels
  set sram_centres {}
  set pad_pairs 0
  foreach bump $bumps {
    set taken {}
    foreach shift {0.0 0.1 -0.1 0.2 -0.2 0.3 -0.3 0.4 -0.4} {
      set a [expr {$bump - $m9_pair_min / 2.0 + $shift}]
      set b [expr {$bump + $m9_pair_min / 2.0 + $shift}]
      if {[pair_legal $a] && [pair_legal $b]} {
        set taken [list $a $b]
        break
      }
    }
    if {![llength $taken]} {
      foreach shift {0.0 0.1 -0.1 0.2 -0.2 0.3 -0.3 0.4 -0.4} {
        foreach c [list [expr {$bump - $m9_pair_min / 2.0 + $shift}] [expr {$bump + $m9_pair_min / 2.0 + $shift}]] {
          if {![llength $taken] && [pair_legal $c]} {
            set taken [list $c]
          }
        }
      }
    }
    puts [format "pdn: %d pairs under the pad at %.3f um" [llength $taken] $bump]
    incr pad_pairs [llength $taken]
    lappend centres {*}$taken
  }
  # every SRAM still needs a pair over it
  foreach box $sram_boxes {
    lassign $box x0 x1
    set over 0
    foreach centre $centres {
      if {$centre - $m9_pair / 2.0 >= $x0 + $m9_width && $centre + $m9_pair / 2.0 <= $x1 - $m9_width} {
        set over 1
      }
    }
    if {!$over} {
      error [format "pdn: no pair under a pad over the SRAM at %.3f um" $x0]
    }
  }
  puts "pdn: $pad_pairs pairs under [llength $bumps] pads, [llength $channels] channel pairs"
}

# A pair under a pad within m9_pair_min of the core's edge stands in for the edge pair.
set centres [lsort -unique -real $centres]
set edges $centres
if {[lindex $centres 0] - [lindex $core_pairs 0] >= $m9_pair_min} {
  set edges [linsert $edges 0 [lindex $core_pairs 0]]
}
if {[lindex $core_pairs 1] - [lindex $centres end] >= $m9_pair_min} {
  lappend edges [lindex $core_pairs 1]
}
set pairs {}
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set a [lindex $edges $i]
  set b [lindex $edges [expr {$i + 1}]]
  lappend pairs $a
  set n [expr {int(ceil(($b - $a) / $m9_gap_max))}]
  while {$n > 1 && ($b - $a) / $n < $m9_pair_min} {
    incr n -1
  }
  for {set k 1} {$k < $n} {incr k} {
    lappend pairs [expr {$a + ($b - $a) * $k / $n}]
  }
}
lappend pairs [lindex $edges end]
set last ""
foreach centre $pairs {
  if {$last ne "" && $centre - $last < $m9_pair_min} {
    error "pdn: strap pairs at $last and $centre um are too close"
  }
  set last $centre
}

# a pad feeds a strap whose centre lies under it
proc fed {x} {
  foreach bump $::bumps {
    if {abs($x - $bump) <= $::bump_pad / 2.0} {
      return 1
    }
  }
  return 0
}

# At 16 lanes a pair with one strap under a pad is turned where that shortens the rows
# between fed straps of each net, judged by the sum of the squared gaps with the core's
# edges counted twice. Otherwise VDD is fed too sparsely over the middle band, where the
# tags and the clock tree draw most (see run 16's record).
proc fed_gaps {turned} {
  set total 0.0
  foreach net {VDD VSS} {
    set fed {}
    foreach centre $::pairs {
      set nets [expr {($centre in $::sram_centres) != ($centre in $turned) ? {VSS VDD} : {VDD VSS}}]
      foreach strap_net $nets side {-1 1} {
        set x [expr {$centre + $side * $::m9_pair / 2.0}]
        if {$strap_net eq $net && [fed $x]} {
          lappend fed $x
        }
      }
    }
    set fed [lsort -real $fed]
    set total [expr {$total + pow(2.0 * ([lindex $fed 0] - $::core_x0), 2) + \
      pow(2.0 * ($::core_x1 - [lindex $fed end]), 2)}]
    for {set i 1} {$i < [llength $fed]} {incr i} {
      set total [expr {$total + pow([lindex $fed $i] - [lindex $fed [expr {$i - 1}]], 2)}]
    }
  }
  return $total
}
set turned {}
if {!$compact && [info exists ::env(LANES)] && $::env(LANES) == 16} {
  set changed 1
  while {$changed} {
    set changed 0
    foreach centre $pairs {
      if {$centre in $sram_centres || $centre in $turned} continue
      set west [fed [expr {$centre - $m9_pair / 2.0}]]
      set east [fed [expr {$centre + $m9_pair / 2.0}]]
      if {$west == $east} continue
      if {[fed_gaps [concat $turned [list $centre]]] < [fed_gaps $turned]} {
        lappend turned $centre
        set changed 1
      }
    }
  }
  puts "pdn: [llength $turned] pairs turned at [join [lmap c $turned {format %.3f $c}] {, }] um"

  # The pair over the keep-out, which no pad reaches, is turned as well, so that a VDD strap
  # passes near the tags region's clock buffers (see run 18's record).
  set keepout [[lindex [$block getObstructions] 0] getBBox]
  foreach centre $pairs {
    if {$centre in $sram_centres || $centre in $turned || $centre in $channels} continue
    if {[fed [expr {$centre - $m9_pair / 2.0}]] || [fed [expr {$centre + $m9_pair / 2.0}]]} continue
    if {$centre * $dbu < [$keepout xMin] || $centre * $dbu > [$keepout xMax]} continue
    lappend turned $centre
    puts [format "pdn: the pair over the keep-out at %.3f um turned" $centre]
  }
}

# In the compact outline every unfed strap gets M8 ties to the nearest fed strap of its
# net, with the fewest straps of the other net in between, whose stacks near a tie are
# removed. A pair is turned where that lowers the count of such crossings, then the
# length of the ties, so that most ties cross no strap.
proc tie_target {x net nets_of} {
  set best ""
  set best_cost ""
  foreach strap [compact_straps $nets_of] {
    lassign $strap strap_x strap_net
    if {$strap_net ne $net || ![fed $strap_x]} continue
    set crossed 0
    foreach other [compact_straps $nets_of] {
      lassign $other other_x other_net
      if {$other_net ne $net && $other_x > min($x, $strap_x) && $other_x < max($x, $strap_x)} {
        incr crossed
      }
    }
    set cost [expr {1000.0 * $crossed + abs($strap_x - $x)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $strap_x
      set best_cost $cost
    }
  }
  return [list $best $best_cost]
}
proc compact_straps {nets_of} {
  set found {}
  foreach centre $::pairs {
    foreach net [dict get $nets_of $centre] side {-1 1} {
      lappend found [list [expr {round(($centre + $side * $::m9_pair / 2.0) * 1000) / 1000.0}] $net]
    }
  }
  return $found
}
proc tie_cost {nets_of} {
  set total 0.0
  foreach strap [compact_straps $nets_of] {
    lassign $strap x net
    if {[fed $x]} continue
    lassign [tie_target $x $net $nets_of] target cost
    if {$target eq ""} {
      return 1e9
    }
    set total [expr {$total + $cost}]
  }
  return $total
}
set nets_of [dict create]
foreach centre $pairs {
  dict set nets_of $centre {VDD VSS}
}
if {$compact} {
  set cost [tie_cost $nets_of]
  set changed 1
  while {$changed} {
    set changed 0
    foreach centre $pairs {
      set trial $nets_of
      dict set trial $centre [lreverse [dict get $nets_of $centre]]
      set trial_cost [tie_cost $trial]
      if {$trial_cost < $cost} {
        set nets_of $trial
        set cost $trial_cost
        set changed 1
      }
    }
  }
  puts [format "pdn: pairs turned for the ties, cost %.1f (1000 a crossed strap, 1 an um)" $cost]
}

# Straps on the 1 nm grid. A pair is VDD west and VSS east, and an SRAM's pair the other
# way round, so that each M8 tie below runs between two straps of its own net with no strap
# between them.
set straps {}
foreach centre $pairs {
  set nets [expr {($centre in $sram_centres) != ($centre in $turned) ? {VSS VDD} : {VDD VSS}}]
  if {$compact} {
    set nets [dict get $nets_of $centre]
  }
  foreach net $nets side {-1 1} {
    lappend straps [list [expr {round(($centre + $side * $m9_pair / 2.0) * 1000) / 1000.0}] $net]
  }
}

foreach net {VDD VSS} {
  set xs [lmap strap [lsearch -all -inline -index 1 $straps $net] {format %.3f [lindex $strap 0]}]
  puts "pdn: $net straps at [join [lsort -real $xs] {, }] um"
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# each call draws one strap of one net, and pdngen takes the offset to its centre line
foreach strap $straps {
  lassign $strap x net
  add_pdn_stripe -grid core -layer M9 -width $m9_width -nets $net -number_of_straps 1 \
    -offset [expr {$x - $core_x0}] -pitch [expr {2.0 * ($core_x1 - $core_x0)}] -spacing 1.0
}
puts "pdn: [llength $pairs] M9 pairs at [join [lmap c $pairs {format %.3f $c}] {, }] um"
add_pdn_connect -grid core -layers {M1 M2}
# One cut column per stack, because full-width stacks under the straps wall off M3 to M8
# beside the SRAM pins and leave the router no path to them.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# SRAM supply pins on M4 reach the M9 straps by stacks one cut column wide like the core's,
# because full-width stacks break the M7 width and V6 spacing rules (M7.W.2, V6.S.1-2-3).
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1

pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

# every planned strap is in the grid
foreach net {VDD VSS} {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        incr found
      }
    }
  }
  set planned [llength [lsearch -all -index 1 $straps $net]]
  if {$found != $planned} {
    error "pdn: $net has $found M9 straps, $planned planned"
  }
}

# M8 ties
# Ties join a channel's VDD strap to the VDD strap of the SRAM west of it and its VSS strap
# to that of the SRAM east of it, at the bump row over each SRAM row and every m8_tie_pitch
# from it, so that the channel's current does not run far along M9 (see run 10's record).
# A tie crosses no strap, and the pads of its own net that it does not cover join it by a
# spine as wide as a pad, because M8.S.8 keeps a wide M8 shape 1 um from every other one
# and the stacks end in M8 pads 0.54 um apart.
# the width stays under 1.805 um, above which the technology LEF wants two cuts in every
# via onto M8
set m8_width 1.6
set m8_tie_pitch 10.0
set m8_space 1.0
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set half [expr {round($m8_width * $dbu / 2.0)}]

# the nearest strap of a net under a pad, from x towards direction
proc fed_strap {net x direction} {
  set best ""
  foreach strap $::straps {
    lassign $strap strap_x strap_net
    if {$strap_net ne $net || ($strap_x - $x) * $direction <= 0 || ![fed $strap_x]} continue
    if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
      set best $strap_x
    }
  }
  return $best
}

# the M2 rail of a net nearest to y that passes x (um), as its centre line in dbu
proc rail_near {net y x} {
  set best ""
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2"} continue
      if {[$wire xMin] > $x * $::dbu || [$wire xMax] < $x * $::dbu} continue
      set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$best eq "" || abs($centre - $y * $::dbu) < abs($best - $y * $::dbu)} {
        set best $centre
      }
    }
  }
  return $best
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# stacks of a net by their centre: the vias from M2 or an SRAM pin up to M9, and their pads
proc stacks {net} {
  set parts [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        if {[$via getName] eq "m8_m9_tie" || [[$via getBottomLayer] getRoutingLevel] < 2} continue
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      dict lappend parts [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] $box
    }
  }
  return $parts
}

proc m8_pad {parts} {
  foreach box $parts {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "pdn: a stack has no M8 pad"
}

# V8 array of a tie over a strap, 40 nm cuts at a 114 nm pitch (V8.S.1-2 wants 57 nm
# between cuts)
set tie_via [odb::dbVia_create $block m8_m9_tie]
odb::dbBox_create $tie_via $m8 -$half -$half $half $half
odb::dbBox_create $tie_via $m9 -$half -$half $half $half
set cuts [expr {int(($m8_width - 0.08) / 0.114) + 1}]
set first [expr {-round(($cuts - 1) * 114 / 2.0)}]
for {set i 0} {$i < $cuts} {incr i} {
  for {set j 0} {$j < $cuts} {incr j} {
    set x [expr {$first + 114 * $i}]
    set y [expr {$first + 114 * $j}]
    odb::dbBox_create $tie_via $v8 [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
  }
}

# the ties: net, the outer edges of its two straps and its rail in dbu, the straps in um
set ties {}
dict for {span row} [expr {$compact ? {} : $sram_rows}] {
  lassign $span y0 y1
  set y0 [expr {double($y0) / $dbu}]
  set y1 [expr {double($y1) / $dbu}]
  set heights {}
  foreach bump_y $bump_rows {
    if {$bump_y < $y0 || $bump_y > $y1} continue
    for {set y [expr {$bump_y - $m8_tie_pitch * floor(($bump_y - $y0) / $m8_tie_pitch)}]} {$y <= $y1} \
      {set y [expr {$y + $m8_tie_pitch}]} {
      if {$y - $y0 > $m8_width && $y1 - $y > $m8_width} {
        lappend heights $y
      }
    }
  }
  foreach centre $channels {
    foreach net {VDD VSS} side {-1 1} {
      set x [expr {round(($centre + $side * $m9_pair / 2.0) * 1000) / 1000.0}]
      set target [fed_strap $net $x $side]
      if {$target eq ""} {
        error "pdn: no fed $net strap beside the channel at $centre um"
      }
      set low [expr {min($x, $target)}]
      set high [expr {max($x, $target)}]
      foreach strap $straps {
        set strap_x [lindex $strap 0]
        if {$strap_x > $low && $strap_x < $high} {
          error "pdn: the $net tie from $x to $target um crosses the strap at $strap_x um"
        }
      }
      foreach y $heights {
        set rail [rail_near $net $y $x]
        if {$rail eq ""} {
          error "pdn: no $net rail under the channel strap at $x um"
        }
        lappend ties [list $net [expr {round(($low - $m9_width / 2.0) * $dbu)}] \
          [expr {round(($high + $m9_width / 2.0) * $dbu)}] $rail $low $high]
      }
    }
  }
}

# Compact outline: ties from every unfed strap to its target fed strap (tie_target above),
# at the bump rows and every m8_tie_pitch from them over the core's height. Ties of one net
# that overlap at a height are merged into one.
if {$compact} {
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  set heights {}
  foreach bump_y $bump_rows {
    for {set y [expr {$bump_y - $m8_tie_pitch * floor(($bump_y - $core_y0) / $m8_tie_pitch)}]} {$y <= $core_y1} \
      {set y [expr {$y + $m8_tie_pitch}]} {
      if {$y - $core_y0 > $m8_width && $core_y1 - $y > $m8_width} {
        lappend heights [expr {round($y * 1000) / 1000.0}]
      }
    }
  }
  set heights [lsort -unique -real $heights]
  set spans {}
  foreach strap $straps {
    lassign $strap x net
    if {[fed $x]} continue
    lassign [tie_target $x $net $nets_of] target cost
    if {$target eq ""} {
      error "pdn: no fed $net strap for the strap at $x um"
    }
    lappend spans [list $net [expr {min($x, $target)}] [expr {max($x, $target)}] $x]
  }
  set merged {}
  foreach net {VDD VSS} {
    set current ""
    foreach span [lsort -real -index 1 [lsearch -all -inline -index 0 $spans $net]] {
      lassign $span span_net low high x
      if {$current ne "" && $low <= [lindex $current 2]} {
        lset current 2 [expr {max([lindex $current 2], $high)}]
      } else {
        if {$current ne ""} {
          lappend merged $current
        }
        set current [list $net $low $high $x]
      }
    }
    if {$current ne ""} {
      lappend merged $current
    }
  }
  # a tie lies on a rail's line of its net, since the stacks' pads of its net sit there
  set rail_lines [dict create]
  foreach net {VDD VSS} {
    set lines {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M2"} {
          lappend lines [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
      }
    }
    dict set rail_lines $net [lsort -unique -integer $lines]
  }
  foreach span $merged {
    lassign $span net low high x
    foreach y $heights {
      set rail ""
      foreach line [dict get $rail_lines $net] {
        if {$rail eq "" || abs($line - $y * $dbu) < abs($rail - $y * $dbu)} {
          set rail $line
        }
      }
      if {$rail eq "" || abs($rail - $y * $dbu) > 0.54 * $dbu} {
        error "pdn: no $net rail line within 0.54 um of $y um"
      }
      lappend ties [list $net [expr {round(($low - $m9_width / 2.0) * $dbu)}] \
        [expr {round(($high + $m9_width / 2.0) * $dbu)}] $rail $low $high]
    }
  }
  puts "pdn: [llength $merged] tie spans at [llength $heights] heights"
}

set stack_map [dict create VDD [stacks [$block findNet VDD]] VSS [stacks [$block findNet VSS]]]
set space [expr {round($m8_space * $dbu)}]

# Compact outline: a tie that crosses a strap of the other net takes out that net's stacks
# whose M8 pad stands within m8_space of the tie (M8.S.8), since M8 is the ties' layer. A
# tie that would leave a rail of the other net with no stack moves to the nearest line of
# its own net's rails within 4 um where none is left so, or is left out.
if {$compact} {
  # rails of each net as {y x0 x1}, and each rail's count of stacks
  set rail_of [dict create]
  set rail_stacks [dict create]
  foreach net {VDD VSS} {
    set by_y [dict create]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2"} continue
        dict lappend by_y [expr {([$wire yMin] + [$wire yMax]) / 2}] [list [$wire xMin] [$wire xMax]]
      }
    }
    dict for {key parts} [dict get $stack_map $net] {
      lassign $key x y
      if {![dict exists $by_y $y]} continue
      foreach rail [dict get $by_y $y] {
        lassign $rail rail_x0 rail_x1
        if {$x >= $rail_x0 && $x <= $rail_x1} {
          set id [list $net $y $rail_x0]
          dict set rail_of $net $key $id
          dict incr rail_stacks $id
          break
        }
      }
    }
  }
  # the other net's stacks that a tie at y would take out
  proc tie_victims {other x0 x1 y} {
    set found {}
    set tie_low [expr {$y - $::half}]
    set tie_high [expr {$y + $::half}]
    dict for {key parts} [dict get $::stack_map $other] {
      lassign [m8_pad $parts] pad_x0 pad_y0 pad_x1 pad_y1
      if {$pad_x1 > $x0 - $::space && $pad_x0 < $x1 + $::space && \
        $pad_y1 > $tie_low - $::space && $pad_y0 < $tie_high + $::space} {
        lappend found $key
      }
    }
    return $found
  }
  proc leaves_rails {other victims} {
    set taken [dict create]
    foreach key $victims {
      if {[dict exists $::rail_of $other $key]} {
        dict incr taken [dict get $::rail_of $other $key]
      }
    }
    dict for {id count} $taken {
      if {[dict get $::rail_stacks $id] - $count < 1} {
        return 0
      }
    }
    return 1
  }
  set removed 0
  set moved 0
  set dropped 0
  set kept_ties {}
  foreach tie $ties {
    lassign $tie net_name x0 x1 y low high
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set lines [lsort -integer -command [list apply {{y a b} {expr {abs($a - $y) - abs($b - $y)}}} $y] \
      [lmap line [dict get $rail_lines $net_name] {expr {abs($line - $y) <= 4 * $dbu ? $line : [continue]}}]]
    set placed ""
    foreach line $lines {
      set victims [tie_victims $other $x0 $x1 $line]
      if {[leaves_rails $other $victims]} {
        set placed $line
        break
      }
    }
    if {$placed eq ""} {
      incr dropped
      continue
    }
    if {$placed != $y} {
      incr moved
    }
    foreach key $victims {
      foreach box [dict get $stack_map $other $key] {
        odb::dbSBox_destroy $box
      }
      dict unset stack_map $other $key
      if {[dict exists $rail_of $other $key]} {
        dict incr rail_stacks [dict get $rail_of $other $key] -1
      }
      incr removed
    }
    lappend kept_ties [list $net_name $x0 $x1 $placed $low $high]
  }
  set ties $kept_ties
  puts "pdn: $removed stacks of the other net taken out beside the ties, $moved ties moved and $dropped left out so that every rail keeps a stack"
}
set replaced 0
set spines 0
foreach tie $ties {
  lassign $tie net_name x0 x1 y low high
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set tie_low [expr {$y - $half}]
  set tie_high [expr {$y + $half}]

  # the V8 array replaces the stacks' single cuts near the tie, too close to its cuts
  set spine {}
  dict for {key parts} [dict get $stack_map $net_name] {
    lassign $key x
    if {$x < $x0 || $x > $x1} continue
    lassign [m8_pad $parts] pad_x0 pad_y0 pad_x1 pad_y1
    if {$pad_y0 - $tie_high >= $space || $tie_low - $pad_y1 >= $space} continue
    if {$pad_y1 > $tie_low - 100 && $pad_y0 < $tie_high + 100} {
      set kept {}
      foreach box $parts {
        if {[$box isVia] && [[[via_of $box] getBottomLayer] getName] eq "M8"} {
          odb::dbSBox_destroy $box
          incr replaced
        } else {
          lappend kept $box
        }
      }
      dict set stack_map $net_name $key $kept
    }
    if {$pad_y0 >= $tie_low && $pad_y1 <= $tie_high} continue
    set side [expr {$pad_y0 > $y ? "high" : "low"}]
    if {[dict exists $spine $x $side]} {
      lassign [dict get $spine $x $side] spine_x0 spine_y0 spine_x1 spine_y1
    } else {
      lassign [list $pad_x0 $y $pad_x1 $y] spine_x0 spine_y0 spine_x1 spine_y1
    }
    dict set spine $x $side [list [expr {min($spine_x0, $pad_x0)}] [expr {min($spine_y0, $pad_y0)}] \
      [expr {max($spine_x1, $pad_x1)}] [expr {max($spine_y1, $pad_y1)}]]
  }
  dict for {x sides} $spine {
    dict for {side box} $sides {
      odb::dbSBox_create $swire $m8 {*}$box COREWIRE
      incr spines
    }
  }
  foreach strap $straps {
    lassign $strap strap_x strap_net
    if {$strap_net eq $net_name && $strap_x >= $low && $strap_x <= $high} {
      odb::dbSBox_create $swire $tie_via [expr {round($strap_x * $dbu)}] $y STRIPE
    }
  }
  odb::dbSBox_create $swire $m8 $x0 $tie_low $x1 $tie_high STRIPE
}
puts "pdn: [llength $ties] M8 ties, $spines spines, $replaced single V8 cuts replaced by the ties' arrays"

# every rail keeps a stack, and every SRAM stacks of both nets
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stack_ys [dict create]
  set parts [stacks $net]
  dict for {key boxes} $parts {
    lassign $key x y
    dict lappend stack_ys $y $x
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M2"} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      set reached 0
      if {[dict exists $stack_ys $y]} {
        foreach x [dict get $stack_ys $y] {
          if {$x >= [$wire xMin] && $x <= [$wire xMax]} {
            set reached 1
            break
          }
        }
      }
      if {!$reached} {
        error "pdn: the $net_name rail at [expr {double($y) / $dbu}] um from\
          [expr {double([$wire xMin]) / $dbu}] um keeps no stack"
      }
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set count 0
    dict for {key boxes} $parts {
      lassign $key x y
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr count
      }
    }
    lappend counts $count
  }
  puts "pdn: $net_name stacks on each SRAM [lsort -integer $counts]"
  if {[lindex [lsort -integer $counts] 0] == 0} {
    error "pdn: an SRAM has no $net_name stack"
  }
}

# every planned tie is in the grid, and every M8 pad is m8_space from each tie or covered
set ties_found {}
set spine_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      set box [list $net [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      switch [$wire getWireShapeType] {
        STRIPE { lappend ties_found $box }
        COREWIRE { lappend spine_boxes $box }
      }
    }
  }
}
if {[llength $ties_found] != [llength $ties]} {
  error "pdn: [llength $ties_found] M8 ties in the grid, [llength $ties] planned"
}
proc inside {pad boxes net} {
  lassign $pad x0 y0 x1 y1
  foreach box $boxes {
    lassign $box box_net box_x0 box_y0 box_x1 box_y1
    if {$box_net eq $net && $x0 >= $box_x0 && $x1 <= $box_x1 && $y0 >= $box_y0 && $y1 <= $box_y1} {
      return 1
    }
  }
  return 0
}
foreach net {VDD VSS} {
  dict for {key parts} [stacks [$block findNet $net]] {
    set pad [m8_pad $parts]
    lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
    foreach tie $ties_found {
      lassign $tie tie_net x0 y0 x1 y1
      if {$pad_x1 <= $x0 || $pad_x0 >= $x1} continue
      if {$pad_y0 - $y1 >= $m8_space * $dbu || $y0 - $pad_y1 >= $m8_space * $dbu} continue
      if {$tie_net eq $net && [inside $pad [concat [list $tie] $spine_boxes] $net]} continue
      error "pdn: an M8 pad of $net at ([expr {double($pad_x0) / $dbu}], [expr {double($pad_y0) / $dbu}]) um\
        is closer than $m8_space um to a tie"
    }
  }
}

# the monitor keep-out holds no grid shape on M1 to M4
foreach obstruction [$block getObstructions] {
  set keepout [$obstruction getBBox]
  set layer [[$keepout getTechLayer] getName]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= [$keepout xMin] || [$wire xMin] >= [$keepout xMax] || \
          [$wire yMax] <= [$keepout yMin] || [$wire yMin] >= [$keepout yMax]} continue
        if {[$wire isVia]} {
          set via [via_of $wire]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$wire getTechLayer] getName]]
        }
        if {$layer in $layers} {
          error "pdn: a $net shape on $layer lies in the keep-out"
        }
      }
    }
  }
}

# the platform gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every supply pin on its net, and each net one connected grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins off their net, first [lrange $open 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/pdn_$net.rpt
}

write_db $flow_dir/pdn.odb
