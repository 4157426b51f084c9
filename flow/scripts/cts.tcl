source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slow and fast corners, the SRAM with its one view in both
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

set_dont_use $::env(FLOW_DONT_USE)
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, close to M2. The trunks run on M5 and
# above at 19 ohm/um, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

proc report_slack {stage} {
  foreach corner {slow fast} {
    foreach group {crossbar tags clk aclk} {
      set line [format "%s: %-4s %-8s" $stage $corner $group]
      foreach delay {max min} {
        set paths [find_timing_paths -path_group $group -scenes $corner -path_delay $delay \
          -sort_by_slack -group_path_count 1]
        if {[llength $paths]} {
          append line [format "  %s %8.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
            [get_property [lindex $paths 0] slack]]
        } else {
          append line "  $delay no paths"
        }
      }
      puts $line
    }
  }
}

# register clock arrival by clock and corner, in ps
proc report_tree {stage} {
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners $corner]
      }
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      puts [format "%s: %-4s %-4s insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps, %d registers" \
        $stage $clock $corner [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$mean * 1e12}] \
        [expr {($latest - $earliest) * 1e12}] [dict size $pins]]
    }
  }
}

# The flow constraints leave scan_en free, so its net of 8,100 scan flops gets its buffer
# tree here, before the clock tree is built around it.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_slack placed

# The SRAM clock pins come off the net before the tree is built, because the tree builder
# would put the eight macros on a tree of their own and clock them well before the
# registers. Each is hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    set sram_clock [$pin getNet]
    $pin disconnect
  }
}
set free_registers {}
foreach iterm [$sram_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "CORE" && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend free_registers $inst
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off [$sram_clock getName], [llength $free_registers] ungated registers"


# Clusters are left to the tree builder. Fixed clusters of 24 registers within 12 to 20 um
# gave 65 to 95 ps of skew at the slow corner on this placement, against 52 ps.
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list [list $tree_buffer BUFx16f_ASAP7_75t_L] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each SRAM gets its own buffer next to its clock pin, fed from the net that feeds the
# leaf buffer of the nearest ungated register, so it sees the registers' arrival.
set index 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach inst $free_registers {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $inst
      set distance $d
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s beside %s, %.1f um away" [[$pin getInst] getName] \
    [$parent getName] [$nearest getName] [expr {double($distance) / $dbu}]]
  incr index
}


estimate_parasitics -placement
set ::clock_tree_built 1
report_tree tree

# aclk is clk divided by two outside the block, so both trees must have the same insertion
# delay. The earlier clock gets buffers at its root until the means at the slow corner are
# within 10 ps.
proc slow_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set total 0.0
    dict for {pin corners} $pins {
      set total [expr {$total + [dict get $corners slow]}]
    }
    dict set means $clock [expr {1e12 * $total / [dict size $pins]}]
  }
  return $means
}
set means [slow_means]
set early [expr {[dict get $means aclk] < [dict get $means clk] ? "aclk" : "clk"}]
set late [expr {$early eq "aclk" ? "clk" : "aclk"}]
set gap [expr {[dict get $means $late] - [dict get $means $early]}]
set port [$block findBTerm $early]
lassign [$port getFirstPinLocation] found port_x port_y
set location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]]

# one buffer measures the step, and the rest of the chain follows from it
proc add_root_buffers {count} {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$::port getNet] getName] -location $::location \
      -buffer_name ${::early}_balance_$::added
    incr ::added
  }
  estimate_parasitics -placement
}
set added 0
set step 20.0
if {$gap > 10.0} {
  add_root_buffers 1
  set means [slow_means]
  set step [expr {$gap - ([dict get $means $late] - [dict get $means $early])}]
  set gap [expr {[dict get $means $late] - [dict get $means $early]}]
  puts [format "cts: %s trails %s by %.1f ps, %.1f ps a root buffer" $early $late $gap $step]
  add_root_buffers [expr {max(0, int(round($gap / $step)))}]
  set means [slow_means]
  set gap [expr {[dict get $means $late] - [dict get $means $early]}]
}
# whole root buffers leave at most half a buffer's delay between the two clocks
if {abs($gap) > max(10.0, $step / 2.0 + 1.0)} {
  error [format "clk and aclk differ by %.1f ps after %d root buffers" $gap $added]
}
puts "cts: $added root buffers for balance"

read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
estimate_parasitics -placement
report_tree balanced
report_clock_skew -setup -digits 1

# SRAM clock arrival against the registers' mean
proc report_sram_clocks {stage pins} {
  set means [lindex [::clock_arrival::measure clk] 2]
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/clk] vertices] 0] rise]
    foreach corner {slow fast} {
      puts [format "%s: %s clock %.1f ps at %s, registers' mean %.1f ps" $stage $name \
        [expr {[dict get $arrival clk $corner] * 1e12}] $corner [expr {[dict get $means $corner] * 1e12}]]
    }
  }
}
report_sram_clocks balanced $sram_pins
report_slack tree
write_db $flow_dir/cts_tree.odb

# Repair after the tree takes no SLVT cell, which keeps their share under the limit of 32%.
# The hold margin covers the fast corner's spread against sign-off, which reads one corner
# at a time.
set_dont_use [concat $::env(FLOW_DONT_USE) *_SL]
repair_design

# Setup is not repaired after the tree. On this database repair_timing at both corners
# spent over ten minutes on its first move without finishing, so the tree's setup misses
# go to the ECO stage and the run records.
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack repaired
report_tree repaired
report_sram_clocks repaired $sram_pins

# threshold share over standard cells without taps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cts: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

write_db $flow_dir/cts.odb
