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

# The tree is built and timed with M5's wire values, because its trunks run on M5 and
# above and the platform's clock estimate of 51 ohm/um is close to M2's.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] cts_reports.tcl]

# scan_en's net of 8,100 flops is buffered here, before the clock tree is built around it,
# because the flow constraints leave it free.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_slack placed

# The SRAM clock pins come off the net while the tree is built, because the builder would
# give the macros a tree of their own that clocks them well before the registers.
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


set x16 [expr {[info exists ::env(LANES)] && $::env(LANES) == 16}]

# At 16 lanes every clock net that feeds only tree cells gets wires three tracks wide on M4
# to M7, because these upper nets carry most of the insertion delay and the kit allows no
# width between one track and three (see run 23's record). M2 and M3 keep their width for
# pin access. The placement estimate ignores the wider wires, so the ECO's trim rebalances
# the tree on the extracted ones (see run 24's record).
proc widen_upper_clock_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_wide]
  if {$rule eq "NULL"} {
    set rule [odb::dbTechNonDefaultRule_create $block clock_wide]
    foreach {name tracks} {M2 0 M3 0 M4 2 M5 2 M6 2 M7 2} {
      set layer [[[ord::get_db] getTech] findLayer $name]
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth [expr {[$layer getWidth] + $tracks * [$layer getPitch]}]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set upper 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        set upper 0
        break
      }
    }
    if {$upper && [llength [$net getITerms]] > 1} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  return $count
}

# Sink clusters are left to the tree builder, because fixed clusters gave more skew on this
# placement.
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list [list $tree_buffer BUFx16f_ASAP7_75t_L] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
if {$x16} {
  puts "cts: [widen_upper_clock_nets] upper clock nets widened"
}

# Each SRAM gets a buffer at its clock pin, fed from the net above the nearest ungated
# register's leaf buffer, so that it sees the registers' arrival. At 16 lanes the buffer is
# placed beside the nearest leaf buffer and drives the wire to the pin, because bank 0's
# nearest register stands over 30 um from its pin.
set leaf_drivers {}
foreach inst $free_registers {
  set leaf_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$leaf_driver ne "NULL" && [$leaf_driver getInst] ni $leaf_drivers} {
    lappend leaf_drivers [$leaf_driver getInst]
  }
}
set index 0
foreach pin $sram_pins {
  if {$x16} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set distance 0
    foreach inst $leaf_drivers {
      lassign [[$inst findITerm A] getAvgXY] found x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $inst
        set distance $d
      }
    }
    set parent [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set location [$nearest getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked from %s beside leaf buffer %s, %.1f um from its pin" \
      [[$pin getInst] getName] [$parent getName] [$nearest getName] [expr {double($distance) / $dbu}]]
    incr index
    continue
  }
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

# Clock gates go from ICGx1 to ICGx4, which has the same pins, because the builder's ICGx1
# left the gated registers last on the tree.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] ICGx4_ASAP7_75t_R
    incr gates
  }
}
estimate_parasitics -placement

# A buffer at the clk port drives the 100 um of wire to the two root buffers, because the
# port's driving cell is slow on that load.
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [[$port getNet] getName] \
  -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]] -buffer_name clk_port_buffer
if {$x16} {
  widen_upper_clock_nets
}
detailed_placement
estimate_parasitics -placement
puts "cts: $gates clock gates to ICGx4, buffer at the clk port"
report_tree gates

# Each clk leaf net more than leaf_window behind the latest gets a delay buffer ahead of its
# sinks, because the builder balances the gated and ungated branches only coarsely. At 16
# lanes the target is the latest register leaf, and an SRAM leaf is treated like any other.
proc leaf_arrivals {{registers_only 0}} {
  set leaves {}
  set skip [expr {$registers_only ? [::clock_arrival::macros] : {}}]
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] clk] {
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    set time [expr {1e12 * [dict get $corners slow]}]
    if {![dict exists $leaves $net] || $time > [dict get $leaves $net]} {
      dict set leaves $net $time
    }
  }
  return $leaves
}
set leaf_window 24.0
set delayed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set leaves [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values [leaf_arrivals $x16]]]
  set count 0
  dict for {name time} $leaves {
    if {$time >= $latest - $leaf_window} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "cts: leaf net $name not found"
    }
    lassign [[$net getFirstOutput] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_leaf_delay_$delayed
    incr delayed
    incr count
  }
  if {!$count} break
  if {$x16} {
    widen_upper_clock_nets
  }
  detailed_placement
  estimate_parasitics -placement
  set leaves [leaf_arrivals]
  puts [format "cts: pass %d, %d leaf delay buffers, leaves %.1f to %.1f ps" $pass $count \
    [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]]]
}
puts "cts: $delayed leaf delay buffers"

# An SRAM clock still later than the latest register moves its buffer up one level of the
# tree, and then to the SLVT twin if it is still late (see run 21's record).
proc late_clock {pin} {
  return [get_property $pin arrival_max_rise]
}
if {$x16} {
  set register_latest 0.0
  foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set register_latest [expr {max($register_latest, [late_clock $pin])}]
  }
  set fast_buffer [string map {_L _SL} $tree_buffer]
  foreach pin $sram_pins {
    set name [[$pin getInst] getName]
    set arrival [late_clock [sta::find_pin $name/clk]]
    if {$arrival <= $register_latest} continue
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    set parent [[$buffer findITerm A] getNet]
    set upper [[$parent getFirstOutput] getInst]
    set upper_net [[$upper findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper_net
    set location [$upper getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    detailed_placement
    estimate_parasitics -placement
    set moved [late_clock [sta::find_pin $name/clk]]
    puts [format "cts: %s clock %.1f ps late, after the latest register at %.1f ps; %s from %s beside %s, %.1f ps" \
      $name $arrival $register_latest [$buffer getName] [$upper_net getName] [$upper getName] $moved]
    if {$moved <= $register_latest} continue
    replace_cell [$buffer getName] $fast_buffer
    estimate_parasitics -placement
    puts [format "cts: %s still late; %s to %s, %.1f ps" $name [$buffer getName] $fast_buffer \
      [late_clock [sta::find_pin $name/clk]]]
  }
}
report_tree leaves

# The earlier of clk and aclk gets buffers at its root until the two means at the slow corner
# are within 10 ps, because aclk is divided from clk outside the block.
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
  if {$::x16} {
    widen_upper_clock_nets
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

report_sram_clocks balanced $sram_pins
report_slack tree
write_db $flow_dir/cts_tree.odb
