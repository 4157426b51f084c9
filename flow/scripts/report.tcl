source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/resize.odb
read_slow_corner
read_constraints $::env(FLOW_ROOT)/flow/constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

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

# read-data registers to tap-slot registers, and the tag cycle: stage 11 keys into the
# compare stage, and the compare stage and tag state into the table and the SRAM pin registers
group_path -name crossbar -from [registers_in *u_bank/*] -to [registers_in *u_crossbar/*]
group_path -name tags -from [concat [registers_in *u_pass_sequencer/*] [registers_in *u_tile_tags/*]] \
  -to [concat [registers_in *u_tile_tags/*] [registers_in *u_bank/*]]

check_constraints

# slack by path group
set summary [open $report_dir/place_summary.txt w]
foreach group {crossbar tags clk aclk} {
  set ends [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "path group $group has no paths"
  }
  puts $summary [format "wns %-8s %8.1f ps" $group [get_property [lindex $ends 0] slack]]
}
puts $summary [format "wns %-8s %8.1f ps" all [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns %-8s %8.1f ps" all [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# threshold share and utilization
set cells 0
set slvt 0
set used 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
puts $summary [format "utilization %.2f%% of %.1f um2" [expr {100.0 * $used / $core_area}] $core_area]
close $summary

# worst paths with logic depth
set paths [open $report_dir/place_paths.txt w]
puts $paths [format "%-9s %9s %6s  %s" group slack levels "start -> end"]
foreach group {crossbar tags clk aclk} {
  foreach end [find_timing_paths -path_group $group -sort_by_slack -group_path_count 20 -unique_paths_to_endpoint] {
    set levels 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
        incr levels
      }
    }
    puts $paths [format "%-9s %9.1f %6d  %s -> %s" $group [get_property $end slack] [expr {$levels - 1}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $paths

report_checks -path_group crossbar -fields {fanout capacitance slew} -digits 1 > $report_dir/place_crossbar.rpt
report_checks -path_group tags -fields {fanout capacitance slew} -digits 1 > $report_dir/place_tags.rpt
report_checks -group_path_count 5 -digits 1 > $report_dir/place_timing.rpt
report_tns -digits 1 >> $report_dir/place_timing.rpt
report_worst_slack -digits 1 >> $report_dir/place_timing.rpt

# layout picture at 4 pixels a micron, cells coloured by unit, SRAMs dark blue and the
# keep-out outlined (the GUI can't write images in a headless session, so the PNG is
# written here)
proc png_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}
set scale 4.0
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] * $scale / $dbu))}]
set height [expr {int(ceil([$die dy] * $scale / $dbu))}]
set pixels [lrepeat $height [lrepeat $width {255 255 255}]]
set colours {
  u_front_end {230 160 40} u_request_port {230 160 40} u_tap_generator {200 120 30}
  u_pass_sequencer {40 170 60} u_tile_tags {40 170 60} u_crossbar {200 40 40}
  u_compare_reduce {150 70 180} u_result_port {150 70 180} u_axi_config {120 120 120}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set colour {30 40 120}
  } elseif {[regexp {^g_bank} $name]} {
    set colour {40 110 220}
  } elseif {[dict exists $colours [lindex [split $name /] 0]]} {
    set colour [dict get $colours [lindex [split $name /] 0]]
  } else {
    set colour {180 180 180}
  }
  set box [$inst getBBox]
  set x1 [expr {int([$box xMin] * $scale / $dbu)}]
  set x2 [expr {max($x1, int(([$box xMax] - 1) * $scale / $dbu))}]
  set y1 [expr {$height - 1 - int(([$box yMax] - 1) * $scale / $dbu)}]
  set y2 [expr {$height - 1 - int([$box yMin] * $scale / $dbu)}]
  for {set y [expr {max($y1, 0)}]} {$y <= min($y2, $height - 1)} {incr y} {
    for {set x [expr {max($x1, 0)}]} {$x <= min($x2, $width - 1)} {incr x} {
      lset pixels $y $x $colour
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set x1 [expr {int([$box xMin] * $scale / $dbu)}]
  set x2 [expr {int([$box xMax] * $scale / $dbu)}]
  set y1 [expr {$height - 1 - int([$box yMax] * $scale / $dbu)}]
  set y2 [expr {$height - 1 - int([$box yMin] * $scale / $dbu)}]
  for {set x $x1} {$x <= $x2} {incr x} {
    lset pixels $y1 $x {230 0 0}
    lset pixels $y2 $x {230 0 0}
  }
  for {set y $y1} {$y <= $y2} {incr y} {
    lset pixels $y $x1 {230 0 0}
    lset pixels $y $x2 {230 0 0}
  }
}
set raw ""
foreach row $pixels {
  append raw \x00 [binary format c* [concat {*}$row]]
}
set image [open $report_dir/place_layout.png wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
png_chunk $image IHDR [binary format IIccccc $width $height 8 2 0 0 0]
png_chunk $image IDAT [zlib compress $raw]
png_chunk $image IEND ""
close $image

puts [read [open $report_dir/place_summary.txt]]
