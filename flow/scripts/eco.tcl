source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] cts_reports.tcl]

# Thresholds are swapped within one footprint and not through repair_timing, whose router
# mode took the wires off hundreds of nets (see run 08's record). Times are in ps.
set eco_setup_target 8.0
set eco_hold_guard 12.0
set eco_hold_floor 2.0
set eco_rounds 8

read_db $flow_dir/drt.odb

# wires before the swaps
proc wire_codes {} {
  set nets 0
  set codes 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      incr nets
      incr codes [$wire count]
    }
  }
  return [list $nets $codes]
}
set wired_before [wire_codes]
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $flow_dir/reports
file mkdir $report_dir

define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc

# routed parasitics
read_spef -corner slow $flow_dir/eco_routed.spef
read_spef -corner fast $flow_dir/eco_routed.spef
report_slack eco_before

proc worst_slack {corner delay} {
  set worst 1e9
  foreach group {crossbar tags clk aclk} {
    set paths [find_timing_paths -path_group $group -scenes $corner -path_delay $delay \
      -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}
set hold_before [dict create slow [worst_slack slow min] fast [worst_slack fast min]]

# pin shapes of a master
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}

# the SLVT cell of the same function and size, or "" if there is none or it differs in shape
set twin_cache [dict create]
proc slvt_twin {master} {
  global twin_cache
  set name [$master getName]
  if {[dict exists $twin_cache $name]} {
    return [dict get $twin_cache $name]
  }
  set twin ""
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$candidate ne "NULL" && $candidate ne ""
        && [$candidate getWidth] == [$master getWidth]
        && [$candidate getHeight] == [$master getHeight]
        && [pin_shapes $candidate] eq [pin_shapes $master]} {
      set twin $candidate
    }
  }
  dict set twin_cache $name $twin
  return $twin
}

# worst hold slack of a cell
proc hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The same cell at the next threshold, faster (step 1) or slower (step -1), or "" if there
# is none or it differs in shape.
proc vt_step {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set ladder {R L SL}
  set index [expr {[lsearch $ladder $vt] + $step}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return ""
  }
  set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $ladder $index]]
  if {$candidate eq "NULL" || $candidate eq ""
      || [$candidate getWidth] != [$master getWidth]
      || [pin_shapes $candidate] ne [pin_shapes $master]} {
    return ""
  }
  return $candidate
}

# late arrival at every sink of one clock at the slow corner, as check_clocks reads it
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    dict set arrivals $pin [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Every clock cell above the sinks, with the least and greatest value of the sinks under
# it, its parent cell and the number of sinks under it: {name {low high parent inst count}}
proc clock_cones {values} {
  set cones {}
  dict for {pin value} $values {
    set iterm [sta::sta_to_db_pin $pin]
    set child ""
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} break
      set inst [$driver getInst]
      set name [$inst getName]
      if {$child ne ""} {
        dict set cones $child [lreplace [dict get $cones $child] 2 2 $name]
      }
      if {[dict exists $cones $name]} {
        lassign [dict get $cones $name] low high parent - count
        dict set cones $name [list [expr {min($low, $value)}] [expr {max($high, $value)}] $parent $inst \
          [incr count]]
      } else {
        dict set cones $name [list $value $value "" $inst 1]
      }
      set child $name
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL" || $iterm eq ""} {
        set iterm [$inst findITerm CLK]
      }
      if {$iterm eq "NULL" || $iterm eq ""} break
    }
  }
  return $cones
}

proc sta_instance {inst} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "eco: no timing instance for [$inst getName]"
  }
  return $cell
}

proc trim_cell {inst twin} {
  global trimmed
  if {![dict exists $trimmed [$inst getName]]} {
    dict set trimmed [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell [sta_instance $inst] [lindex [get_lib_cells */[$twin getName]] 0]
}

proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# The clock is trimmed on the extracted wires without the OCV derates, because the tree was
# balanced on placement estimates that differ from extraction (see run 10's record). The
# window of trim_skew that holds the most clk sinks is kept, ending by trim_insertion, and
# the topmost clock cell with a sink outside it goes one threshold faster or slower if its
# other sinks stay inside after a shift of trim_shift. aclk then follows clk's mean.
set trim_skew 32.0
set trim_insertion 292.0
set trim_shift 8.0
set trim_mean 6.0
# the 16-lane tree needs far more rounds than release 1.0's (see run 16's record)
set trim_rounds 24
set trimmed {}
unset_timing_derate
for {set round 1} {$round <= $trim_rounds} {incr round} {
  set arrivals [clock_arrivals clk]
  set sorted [lsort -real [dict values $arrivals]]
  set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "eco: clock trim round %d, clk %.1f to %.1f ps, skew %.1f ps" $round \
    [lindex $sorted 0] [lindex $sorted end] $skew]
  if {$skew <= $trim_skew && [lindex $sorted end] <= $trim_insertion} break
  set best 0
  set low 0.0
  set last 0
  for {set first 0} {$first < [llength $sorted]} {incr first} {
    while {$last + 1 < [llength $sorted] && [lindex $sorted [expr {$last + 1}]] <= [lindex $sorted $first] + $trim_skew} {
      incr last
    }
    if {$last - $first + 1 > $best} {
      set best [expr {$last - $first + 1}]
      set low [lindex $sorted $first]
    }
  }
  set high [expr {min($low + $trim_skew, $trim_insertion)}]
  set low [expr {$high - $trim_skew}]
  set cones [clock_cones $arrivals]
  set qualified {}
  dict for {name cone} $cones {
    lassign $cone least most parent inst
    if {$most > $high && $least - $trim_shift >= $low} {
      dict set qualified $name 1
    } elseif {$least < $low && $most + $trim_shift <= $high} {
      dict set qualified $name -1
    }
  }
  # a cell moves unless a cell above it that qualifies the same way can move
  set movable {}
  dict for {name step} $qualified {
    lassign [dict get $cones $name] least most parent inst
    set twin [vt_step [$inst getMaster] $step]
    if {$twin ne ""} {
      dict set movable $name $twin
    }
  }
  set changes 0
  dict for {name twin} $movable {
    set step [dict get $qualified $name]
    set above [lindex [dict get $cones $name] 2]
    set covered 0
    while {$above ne "" && [dict exists $qualified $above] && [dict get $qualified $above] == $step} {
      if {[dict exists $movable $above]} {
        set covered 1
        break
      }
      set above [lindex [dict get $cones $above] 2]
    }
    if {$covered} continue
    trim_cell [lindex [dict get $cones $name] 3] $twin
    incr changes
  }
  puts [format "eco: clock trim round %d, window %.1f to %.1f ps, %d clock cells changed" $round $low $high $changes]
  if {!$changes} break
}
for {set round 1} {$round <= 12} {incr round} {
  set clk_mean [mean_of [dict values [clock_arrivals clk]]]
  set arrivals [clock_arrivals aclk]
  set aclk_mean [mean_of [dict values $arrivals]]
  set gap [expr {$aclk_mean - $clk_mean}]
  puts [format "eco: aclk mean %.1f ps, clk mean %.1f ps" $aclk_mean $clk_mean]
  if {abs($gap) <= $trim_mean} break
  set step [expr {$gap > 0 ? 1 : -1}]
  set cones [clock_cones $arrivals]
  set change ""
  dict for {name cone} $cones {
    lassign $cone least most parent inst count
    if {$count < [dict size $arrivals]} continue
    set twin [vt_step [$inst getMaster] $step]
    if {$twin ne ""} {
      set change [list $inst $twin]
      break
    }
  }
  if {$change eq ""} break
  trim_cell {*}$change
}
puts "eco: clock trim changed [dict size $trimmed] clock cells"
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
report_tree trimmed

set swapped {}
set held {}

# At 16 lanes the driver of every input pin whose slew at SS reaches eco_slew_target takes
# its SLVT twin within the hold guard, because the routed database takes no new buffer (see
# run 17's record). The setup rounds below may take such a swap back for hold.
if {[info exists ::env(LANES)] && $::env(LANES) == 16} {
  set eco_slew_target 300.0
  set drivers {}
  foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < $eco_slew_target} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set inst [$driver getInst]
    dict set drivers [$inst getName] [list $inst [sta_instance $inst] [get_full_name $pin] $slew]
  }
  set made 0
  dict for {inst_name objects} $drivers {
    lassign $objects inst cell pin_name slew
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq "" || [hold_slack $cell] < $eco_hold_guard} {
      puts [format "eco: slew %.1f ps at %s, driver %s kept" $slew $pin_name $inst_name]
      continue
    }
    dict set swapped $inst_name [[$inst getMaster] getName]
    replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
    incr made
    puts [format "eco: slew %.1f ps at %s, driver %s to SLVT" $slew $pin_name $inst_name]
  }
  puts "eco: $made drivers of [dict size $drivers] swapped for slew"
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set paths [find_timing_paths -scenes slow -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_setup_target]
  if {![llength $paths]} {
    puts "eco: round $round, no setup endpoint under $eco_setup_target ps"
    break
  }
  # path objects do not outlive a swap, so their figures are read first
  set worst [get_property [lindex $paths 0] slack]
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set inst_name [$inst getName]
      if {[dict exists $candidates $inst_name] || [dict exists $held $inst_name]} continue
      if {[slvt_twin [$inst getMaster]] eq ""} continue
      dict set candidates $inst_name [list $inst $cell]
    }
  }
  # hold slacks are read for every candidate before any swap, so the timer updates once a round
  set chosen {}
  dict for {inst_name objects} $candidates {
    lassign $objects inst cell
    if {[hold_slack $cell] < $eco_hold_guard} {
      dict set held $inst_name 1
    } else {
      lappend chosen $inst_name $objects
    }
  }
  set made 0
  foreach {inst_name objects} $chosen {
    lassign $objects inst cell
    set old [[$inst getMaster] getName]
    set twin [slvt_twin [$inst getMaster]]
    replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
    dict set swapped $inst_name $old
    incr made
  }
  # The swapped cells on each hold path under eco_hold_floor go back to their own threshold
  # and are held, because swaps along one path add up even where each cell kept the guard
  # (see run 08's record).
  set reverted 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set hold_paths [find_timing_paths -path_delay min -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $eco_hold_floor]
    set back {}
    foreach path $hold_paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set inst_name [$inst getName]
        if {[dict exists $swapped $inst_name] && ![dict exists $back $inst_name]} {
          dict set back $inst_name $cell
        }
      }
    }
    if {![dict size $back]} break
    dict for {inst_name cell} $back {
      replace_cell $cell [lindex [get_lib_cells */[dict get $swapped $inst_name]] 0]
      dict unset swapped $inst_name
      dict set held $inst_name 1
      incr reverted
    }
  }
  puts [format "eco: round %d, %d endpoints under %.1f ps (worst %.1f ps), %d cells swapped, %d taken back for hold, %d held" \
    $round [llength $paths] $eco_setup_target $worst $made $reverted [dict size $held]]
  if {!$made} break
}

# A hold path at FF can end under eco_hold_floor once the trees are trimmed and the setup
# swaps are made, from an input port or into an SRAM whose clock pin comes after its write
# data registers (see runs 18 and 25), and at 8 lanes as well (see run 32). The routed database takes no hold buffer, so each such endpoint
# tries in turn its path's data cells at their slower twin, the clock cells with at most
# hold_leaf_sinks sinks above the launching register at their slower twin and above the
# capture pin at their faster twin, and then the capture register. A swap stays only if the
# endpoint improves, no hold gets worse at either corner and setup at SS keeps its worst or
# eco_setup_target. The floor is above zero because the sign-off reads these endpoints up to
# 2.1 ps worse than this stage's extraction (see run 18's record).
proc worst_of {delay} {
  return [expr {min([worst_slack slow $delay], [worst_slack fast $delay])}]
}
proc clock_sinks {inst} {
  set count 0
  set output [$inst findITerm Y]
  if {$output eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[$load findITerm Y] ne "NULL" && [$load findITerm Y] ne "" && [[$load getMaster] getType] eq "CORE"} {
      incr count [clock_sinks $load]
    } else {
      incr count
    }
  }
  return $count
}
# the candidates of one hold path in the order they are tried, each an instance and its step
proc hold_candidates {path} {
  global hold_leaf_sinks
  set end_pin [get_property $path endpoint]
  set register [[sta::sta_to_db_pin $end_pin] getInst]
  set start_inst ""
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    set start_inst [[sta::sta_to_db_pin $start] getInst]
  }
  set candidates {}
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst eq $start_inst || $inst eq $register || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend candidates [list $inst -1]
  }
  if {$start_inst ne ""} {
    set candidates [concat $candidates [clock_chain $start_inst -1]]
  }
  set chain [clock_chain $register 1]
  lappend chain [list $register 1]
  return [concat $candidates $chain]
}
# the clock cells above a register's or an SRAM's clock pin with at most hold_leaf_sinks
# sinks, nearest the sink first, each with a step
proc clock_chain {sink step} {
  global hold_leaf_sinks
  set chain {}
  set iterm [$sink findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set iterm [$sink findITerm clk]
  }
  while {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set inst [$driver getInst]
    if {[clock_sinks $inst] > $hold_leaf_sinks} break
    lappend chain [list $inst $step]
    set iterm [$inst findITerm A]
  }
  return $chain
}
set hold_leaf_sinks 32
set tried {}
set fixed 0
for {set attempt 1} {$attempt <= 48} {incr attempt} {
  set target ""
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $eco_hold_floor] {
    set end_pin [get_property $path endpoint]
    set slack [get_property $path slack]
    foreach candidate [hold_candidates $path] {
      lassign $candidate inst step
      set key "[$inst getName] $step"
      if {![dict exists $tried $key] && [vt_step [$inst getMaster] $step] ne ""} {
        set target [list $inst $step $end_pin $slack]
        break
      }
    }
    if {$target ne ""} break
  }
  if {$target eq ""} break
  lassign $target inst step end_pin slack
  set name [$inst getName]
  set key "$name $step"
  dict set tried $key 1
  set setup_before [worst_slack slow max]
  set hold_before_step [worst_of min]
  set old [[$inst getMaster] getName]
  trim_cell $inst [vt_step [$inst getMaster] $step]
  set setup_now [worst_slack slow max]
  set hold_now [worst_of min]
  set end_now [get_property [lindex [find_timing_paths -path_delay min -to $end_pin] 0] slack]
  if {$end_now > $slack && $hold_now >= $hold_before_step \
      && $setup_now >= min($setup_before, $eco_setup_target)} {
    incr fixed
    dict unset tried $key
    puts [format "eco: hold %.1f to %.1f ps at %s, %s from %s to %s" $slack $end_now \
      [get_full_name $end_pin] $name $old [[$inst getMaster] getName]]
  } else {
    replace_cell [sta_instance $inst] [lindex [get_lib_cells */$old] 0]
    if {[dict get $trimmed $name] eq $old} {
      dict unset trimmed $name
    }
    puts [format "eco: hold at %s, %s kept at %s (end %.1f ps, hold %.1f ps, setup %.1f ps)" \
      [get_full_name $end_pin] $name $old $end_now $hold_now $setup_now]
  }
}
puts "eco: $fixed cells stepped for hold"

report_slack eco_after
foreach corner {slow fast} {
  set after [worst_slack $corner min]
  set before [dict get $hold_before $corner]
  puts [format "eco: %s hold %.1f ps before, %.1f ps after" $corner $before $after]
  if {$after < 0 && $after < $before - 0.1} {
    error "eco: the swaps made $corner hold worse ($after ps)"
  }
}

# every change is a swap within one footprint, and every wire is still there
set changed [dict merge $trimmed $swapped]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $changed $name]} continue
  set old [$db findMaster [dict get $changed $name]]
  set new [$inst getMaster]
  if {[pin_shapes $old] ne [pin_shapes $new] || [$old getWidth] != [$new getWidth]} {
    error "eco: $name changed shape"
  }
}
set wired_after [wire_codes]
puts "eco: [dict size $swapped] cells swapped to SLVT; nets with wires and their wire codes [join $wired_before /] before, [join $wired_after /] after"
if {$wired_after ne $wired_before} {
  error "eco: the routed wires changed"
}
lassign [slvt_share] slvt cells
puts [format "eco: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

set list [open $report_dir/eco_swaps.txt w]
dict for {name old} $changed {
  puts $list "$name $old [[[$block findInst $name] getMaster] getName]"
}
close $list

write_db $flow_dir/eco.odb
