source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] cts_reports.tcl]

# Timing ECO on the routed database, by threshold swaps alone. The kit's RVT, LVT and SLVT
# cells share their footprints and pin shapes, so no cell moves. Setup is repaired at the
# slow corner on the extracted wires, and the drivers of nets over the slew limit move to
# SLVT. A swap removes the wires of the nets on the swapped cell (run 08: 788 nets were
# left open), so those nets are routed again. Hold is judged at both corners by the final
# stage and the sign-off.
read_db $flow_dir/drt.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $flow_dir/reports
file mkdir $report_dir

define_corners slow
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}

set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Extraction annotates the timer only through a SPEF file, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco_routed.spef
read_spef -corner slow $flow_dir/eco_routed.spef
report_slack routed slow

# every cell's master and footprint before the swaps
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || $twin eq ""} {
    return ""
  }
  return $twin
}
# A swap calls back into the global router, which stops with a segmentation fault when
# its routes are not loaded, so they are loaded first.
global_route -start_incremental

repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint

# The swap move also took a few cells to another drive strength (run 08: four of 289). Each
# of those takes the SLVT cell of its original size instead, or its original cell if that
# was SLVT already.
set resized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [dict get $before [$inst getName]] old_master width height
  if {$width == [$master getWidth] && $height == [$master getHeight]} continue
  set twin [slvt_twin $old_master]
  if {$twin eq ""} {
    set twin [$db findMaster $old_master]
  }
  $inst swapMaster $twin
  incr resized
}
puts "eco: $resized cells taken back to their own size"

# slew: the driver of each pin over its limit at SS takes the SLVT cell of its function
set swapped 0
set unswapped {}
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set driver ""
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
  }
  if {$driver eq ""} {
    lappend unswapped $pin_name
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set twin [slvt_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    lappend unswapped $pin_name
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "eco: $swapped slew drivers swapped to SLVT"
if {[llength $unswapped]} {
  puts "eco: WARNING no SLVT swap for the drivers of [join $unswapped {, }]"
}

# Every change must be a swap within one footprint. A changed size would need placement
# and routing, which this stage does not do.
set swaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name is new; this stage only swaps thresholds"
  }
  lassign [dict get $before $name] old_master width height
  if {$old_master eq [$master getName]} continue
  if {$width != [$master getWidth] || $height != [$master getHeight]} {
    error "eco: $name changed from $old_master to [$master getName], another footprint"
  }
  incr swaps
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: the cell count changed"
}
puts "eco: $swaps cells swapped to another threshold, none moved or resized"

# the nets that lost their wires get guides and are routed again
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
    incr open_nets
  }
}
puts "eco: $open_nets nets without wires after the swaps"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -droute_end_iter 64 -output_drc $report_dir/eco_violations.rpt -verbose 1
set violations 0
if {[file exists $report_dir/eco_violations.rpt]} {
  set report [open $report_dir/eco_violations.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match violation* $line]} {
      incr violations
    }
  }
  close $report
}
puts "eco: $violations routing violations"
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
    incr open_nets
  }
}
puts "eco: $open_nets nets without wires after routing"
if {$open_nets} {
  error "eco: $open_nets nets left without wires"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef -corner slow $flow_dir/eco.spef
report_slack eco slow
report_check_types -max_slew -violators
lassign [slvt_share] slvt cells
puts [format "eco: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

write_db $flow_dir/eco.odb
