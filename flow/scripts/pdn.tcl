source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]

# The M9 straps are placed from the floorplan and the bump array. Bumps stand on a 40 um
# grid centred on the die (a column on the die's centre line), each with a pad 16 um wide
# that lands on every strap of its rail beneath it; make check_power_sources writes the
# sign-off's feed points from the same rule. Run 08's straps, at a sixteenth of the core
# width, left most SRAMs under no bump: their current then ran along a strap from the next
# bump row, and the static drop at the south SRAMs was 52%. Now:
# - every SRAM gets a VDD and VSS pair over its supply pins, as near its centre as the pad
#   of the bump column above it allows, so its current leaves by the shortest strap;
# - every channel between two SRAMs of a row gets a pair over its middle, since its rows are
#   cut off by the SRAMs on both sides and their rails reach no other strap;
# - the remaining gaps, core edges included, get pairs evenly, no gap between pairs over
#   m9_gap_max.
# There is no M8: the deck keeps an M8 shape with an edge of 1 um or more 1 um from every
# other M8 shape, and the stacks from the rails to M9 stand 0.54 um apart.
set m9_width 1.6
set m9_pair [expr {$m9_width + 3.4}]
set m9_gap_max 14.6
set bump_pitch 40.0
set bump_pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set bumps {}
for {set x [expr {fmod($die_width / 2.0, $bump_pitch)}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
  lappend bumps $x
}

set centres {}
set sram_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  dict lappend sram_rows [$box yMin] [list $x0 $x1]
  # the pair's range: over the SRAM, with each strap a strap width inside its outline
  set low [expr {$x0 + $m9_width + $m9_pair / 2.0}]
  set high [expr {$x1 - $m9_width - $m9_pair / 2.0}]
  set best ""
  foreach bump $bumps {
    # 50 nm inside the pad's edge, so that rounding to the grid keeps both straps under it
    set pad_low [expr {max($low, $bump - $bump_pad / 2.0 + $m9_pair / 2.0 + 0.05)}]
    set pad_high [expr {min($high, $bump + $bump_pad / 2.0 - $m9_pair / 2.0 - 0.05)}]
    if {$pad_low > $pad_high} continue
    set middle [expr {($x0 + $x1) / 2.0}]
    set centre [expr {min(max($middle, $pad_low), $pad_high)}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
      set best $centre
    }
  }
  if {$best eq ""} {
    error "pdn: no bump pad reaches [$inst getName]"
  }
  lappend centres $best
}
dict for {y row} $sram_rows {
  set row [lsort -real -index 0 $row]
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set left [lindex $row $i 1]
    set right [lindex $row [expr {$i + 1}] 0]
    lappend centres [expr {($left + $right) / 2.0}]
  }
}
set centres [lsort -unique -real $centres]
set edges [list [expr {$core_x0 + $m9_pair / 2.0 + $m9_width}] {*}$centres \
  [expr {$core_x1 - $m9_pair / 2.0 - $m9_width}]]
# pdngen leaves out a strap that stands 1.6 um from one of the other net (seen here), so
# pairs keep the pair's own 3.4 um between them: at least m9_pair_min apart.
set m9_pair_min [expr {2.0 * $m9_pair}]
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

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# straps on the 1 nm grid; each call draws one strap of one net, and pdngen takes the
# offset to the strap's centre line
foreach centre $pairs {
  foreach net {VDD VSS} side {-1 1} {
    set x [expr {round(($centre + $side * $m9_pair / 2.0) * 1000) / 1000.0}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -nets $net -number_of_straps 1 \
      -offset [expr {$x - $core_x0}] -pitch [expr {2.0 * ($core_x1 - $core_x0)}] -spacing 1.0
  }
}
puts "pdn: [llength $pairs] M9 pairs at [join [lmap c $pairs {format %.3f $c}] {, }] um"
add_pdn_connect -grid core -layers {M1 M2}
# One cut column per stack: full-width stacks under the straps over the pin channels
# walled off M3 to M8 beside the SRAM pins, and detailed routing found no path to them.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# SRAM supply pins on M4 reach the M9 straps above them by via stacks, one cut column wide
# like the core's. Full-width stacks left M7 pads 1.6 um wide (M7.W.2, at most 640 nm) and
# V6 cuts 34 nm apart (V6.S.1-2-3, at least 45 nm) in run 08's sign-off DRC.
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
  if {$found != [llength $pairs]} {
    error "pdn: $net has $found M9 straps, [llength $pairs] planned"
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
