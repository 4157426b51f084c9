source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $flow_dir/reports
file mkdir $report_dir

# slow and fast corners
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

set_dont_use [concat $::env(FLOW_DONT_USE) *_SL]
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
source $platform/setRC.tcl

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity is held back most on M2, where the cells' pins and the rail vias crowd the
# tracks, and least on the upper layers that carry the crossbar and the fill bus.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "global_route printed no overflow total"
}
puts "grt: total overflow $overflow"
write_guides $flow_dir/route.guide
# Congestion map of the die centre, from the crossbar's cells to the monitor keep-out, at
# 4 pixels a micron. The heat map is only filled in a GUI session, so the stage runs under
# openroad -gui on an offscreen display, where save_image writes nothing, and the PNG is
# written here.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $report_dir/grt_congestion.csv

set cells {}
foreach inst [$block getInsts] {
  if {[string match u_crossbar/* [$inst getName]]} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $cells]} {
  error "no crossbar cells found"
}
set crossbar [list [tcl::mathfunc::min {*}[lmap box $cells {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $cells {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $cells {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $cells {lindex $box 3}]]]
set obstruction [lindex [$block getObstructions] 0]
if {$obstruction eq ""} {
  error "no keep-out obstruction found"
}
set box [$obstruction getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set margin [expr {10 * $dbu}]
set left [expr {min([lindex $crossbar 0], [lindex $keepout 0]) - $margin}]
set bottom [expr {min([lindex $crossbar 1], [lindex $keepout 1]) - $margin}]
set right [expr {max([lindex $crossbar 2], [lindex $keepout 2]) + $margin}]
set top [expr {max([lindex $crossbar 3], [lindex $keepout 3]) + $margin}]

set scale 4.0
set width [expr {int(ceil(($right - $left) * $scale / $dbu))}]
set height [expr {int(ceil(($top - $bottom) * $scale / $dbu))}]
set pixels [lrepeat $height [lrepeat $width {255 255 255}]]
proc pixel_x {x} {
  return [expr {max(0, min($::width - 1, int(($x - $::left) * $::scale / $::dbu)))}]
}
proc pixel_y {y} {
  return [expr {max(0, min($::height - 1, $::height - 1 - int(($y - $::bottom) * $::scale / $::dbu)))}]
}

# usage from white through yellow at 50% to red at 100% and above
set heatmap [open $report_dir/grt_congestion.csv]
gets $heatmap
set peak 0.0
while {[gets $heatmap line] >= 0} {
  lassign [split $line ,] x1 y1 x2 y2 usage
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} continue
  set peak [expr {max($peak, $usage)}]
  set level [expr {min(1.0, $usage / 100.0)}]
  if {$level < 0.5} {
    set colour [list 255 255 [expr {int(255 * (1.0 - 2.0 * $level))}]]
  } else {
    set colour [list 255 [expr {int(255 * (2.0 - 2.0 * $level))}] 0]
  }
  for {set y [pixel_y [expr {$y2 - 1}]]} {$y <= [pixel_y $y1]} {incr y} {
    for {set x [pixel_x $x1]} {$x <= [pixel_x [expr {$x2 - 1}]]} {incr x} {
      lset pixels $y $x $colour
    }
  }
}
close $heatmap
puts [format "grt: peak routing usage %.1f%% in the centre window" $peak]

# crossbar outline in black, keep-out in blue
foreach {box colour} [list $crossbar {0 0 0} $keepout {0 60 220}] {
  lassign $box x1 y1 x2 y2
  for {set x [pixel_x $x1]} {$x <= [pixel_x $x2]} {incr x} {
    lset pixels [pixel_y $y1] $x $colour
    lset pixels [pixel_y $y2] $x $colour
  }
  for {set y [pixel_y $y2]} {$y <= [pixel_y $y1]} {incr y} {
    lset pixels $y [pixel_x $x1] $colour
    lset pixels $y [pixel_x $x2] $colour
  }
}

proc png_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}
set raw ""
foreach row $pixels {
  append raw \x00 [binary format c* [concat {*}$row]]
}
set image [open $report_dir/grt_congestion.png wb]
puts -nonewline $image "\x89PNG\r\n\x1a\n"
png_chunk $image IHDR [binary format IIccccc $width $height 8 2 0 0 0]
png_chunk $image IDAT [zlib compress $raw]
png_chunk $image IEND ""
close $image

if {$overflow > 0} {
  error "global routing left an overflow of $overflow, listed in $report_dir/grt_congestion.rpt"
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless the kit changes
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
if {$antenna_nets} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach group {crossbar tags clk aclk} {
    set line [format "grt: %-4s %-8s" $corner $group]
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $group -scenes $corner -path_delay $delay \
        -sort_by_slack -group_path_count 1]
      append line [format "  %s %8.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $paths 0] slack]]
    }
    puts $line
  }
}

write_db $flow_dir/grt.odb
