if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb [file join [file dirname [info script]] .. build flow place.odb]
}
if {[info exists ::env(UNIT_MAP_CSV)]} {
  set csv_file $::env(UNIT_MAP_CSV)
} else {
  set csv_file unit_map.csv
}
set parts {}
if {[info exists ::env(UNIT_MAP_PARTS)]} {
  set parts $::env(UNIT_MAP_PARTS)
  if {[llength $parts] % 2} {
    puts "FAIL UNIT_MAP_PARTS is not a list of label and expression pairs"
    exit 1
  }
}
if {![file exists $odb]} {
  puts "FAIL database $odb not found"
  exit 1
}

# cells that the ECO swapped keep their names, and with them their unit
set swap_file {}
if {[info exists ::env(UNIT_MAP_SWAPS)] && $::env(UNIT_MAP_SWAPS) ne ""} {
  set swap_file $::env(UNIT_MAP_SWAPS)
  if {![file exists $swap_file]} {
    puts "FAIL swap list $swap_file not found"
    exit 1
  }
  set source [open $swap_file]
  foreach line [split [read $source] \n] {
    if {[regexp {^(\S+) \S+ \S+$} [string trim $line] -> swapped_name]} {
      set swapped($swapped_name) 1
    } elseif {[string trim $line] ne ""} {
      puts "FAIL swap list line not read: $line"
      exit 1
    }
  }
  close $source
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# um from the die centre
proc ux {value} {
  return [expr {($value - $::centre_x) / $::dbu}]
}
proc uy {value} {
  return [expr {($value - $::centre_y) / $::dbu}]
}
proc field {text} {
  if {[string first , $text] >= 0 || [string first \" $text] >= 0} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}
proc box_row {kind unit name master rect} {
  return [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $kind [field $unit] [field $name] [field $master] \
    [ux [$rect xMin]] [uy [$rect yMin]] [ux [$rect xMax]] [uy [$rect yMax]]]
}

# the group of a cell with no unit, from its master and the names that the flow gives
proc loose_group {name master} {
  set type [$master getType]
  set cell [$master getName]
  if {$type eq "CORE_SPACER"} {
    if {[string match DECAP* $cell]} {
      return {(decaps)}
    }
    return {(fillers)}
  }
  if {[string match CORE_WELLTAP* $type] || [string match TAPCELL* $cell]} {
    return {(taps)}
  }
  if {[string match clk_leaf_delay_* $name]} {
    return {(leaf delay buffers)}
  }
  if {[regexp {^(clkbuf_|clk_|aclk_|cts_|delaybuf_)} $name] || [string match *clock* $name]} {
    return {(clock tree)}
  }
  if {[regexp {^(hold|reset_hold_)[0-9_]} $name]} {
    return {(hold buffers)}
  }
  if {[regexp {^(wire|load_slew|rebuffer|clone|split|max_cap|max_length|fanout|buffer)[0-9]} $name]} {
    return {(repair buffers)}
  }
  if {[regexp {^(input|output)[0-9]} $name] || [regexp {_(input|output)[0-9]*$} $name]} {
    return {(port buffers)}
  }
  if {[string match TIE* $cell] || [string match *_tie_* $name]} {
    return {(ties)}
  }
  return {(top-level logic)}
}

set csv [open $csv_file w]
puts $csv "kind,unit,name,master,x1,y1,x2,y2"
puts $csv [box_row die die die - $die]

# keep-out blockage and obstructions
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft_blockage" : "blockage"}]
  puts $csv [box_row $kind keepout - - [$blockage getBBox]]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set rect [$obstruction getBBox]
  set key [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  if {[lsearch -exact $obstructions $key] < 0} {
    lappend obstructions $key
    puts $csv [box_row obstruction keepout - [[[$obstruction getBBox] getTechLayer] getName] $rect]
  }
}
# placement regions
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    puts $csv [box_row region [$region getName] - - $boundary]
  }
}

set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set rect [$inst getBBox]
  if {[$master isBlock]} {
    puts $csv [box_row macro macro $name [$master getName] $rect]
    incr macros
    continue
  }
  # the unit is the first level of the flattened name, with the eight banks counted together
  set slash [string first / $name]
  if {$slash > 0} {
    set unit [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    set leaf [string range $name [expr {[string last / $name] + 1}] end]
  } else {
    set unit [loose_group $name $master]
    set leaf $name
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set x [expr {([ux [$rect xMin]] + [ux [$rect xMax]]) / 2.0}]
  set y [expr {([uy [$rect yMin]] + [uy [$rect yMax]]) / 2.0}]
  # buffers that repair and hold fixing put inside a unit keep the unit's prefix
  set repair [regexp {^(hold|wire|load_slew|rebuffer|clone|split)[0-9]} $leaf]
  set groups [list $unit]
  set plain [string map {\\ {}} $name]
  foreach {label pattern} $parts {
    if {[regexp -- $pattern $plain]} {
      lappend groups "part: $label"
    }
  }
  if {[info exists swapped($name)]} {
    incr swaps_in($unit)
    unset swapped($name)
  }
  foreach group $groups {
    if {![info exists count($group)]} {
      set count($group) 0
      set added($group) 0
      set cell_area($group) 0.0
      set sum_x($group) 0.0
      set sum_y($group) 0.0
      set xs($group) {}
      set ys($group) {}
    }
    incr count($group)
    incr added($group) $repair
    set cell_area($group) [expr {$cell_area($group) + $area}]
    set sum_x($group) [expr {$sum_x($group) + $area * $x}]
    set sum_y($group) [expr {$sum_y($group) + $area * $y}]
    lappend xs($group) $x
    lappend ys($group) $y
  }
  puts $csv [box_row cell $unit $name [$master getName] $rect]
}
close $csv

# the central 90% runs from the 5th to the 95th percentile
proc central {values} {
  set sorted [lsort -real $values]
  set last [expr {[llength $sorted] - 1}]
  return [list [lindex $sorted [expr {int(floor(0.05 * $last))}]] \
    [lindex $sorted [expr {int(ceil(0.95 * $last))}]]]
}

# units, other groups, then parts
set units [lsort [lsearch -all -inline -regexp -not [array names count] {^(\(|part: )}]]
set loose [lsort [lsearch -all -inline [array names count] (*]]
set measured {}
foreach {label pattern} $parts {
  set key "part: $label"
  if {[info exists count($key)]} {
    lappend measured $key
  } else {
    puts "unit_map: no cell matches part $label ($pattern)"
  }
}
puts [format "unit_map: %s, die %.3f x %.3f um, coordinates in um from the die centre" $odb \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach key $obstructions {
  lassign $key x1 y1 x2 y2
  puts [format "unit_map: keep-out obstruction (%+.3f, %+.3f) to (%+.3f, %+.3f)" \
    [ux $x1] [uy $y1] [ux $x2] [uy $y2]]
  break
}
puts [format "%-26s %7s %6s %9s  %-17s %-17s %s" unit cells added "area um2" \
  "central 90% x" "central 90% y" centroid]
set total 0
foreach unit [concat $units $loose $measured] {
  lassign [central $xs($unit)] x1 x2
  lassign [central $ys($unit)] y1 y2
  set weight [expr {$cell_area($unit) > 0 ? $cell_area($unit) : 1.0}]
  puts [format "%-26s %7d %6d %9.1f  %+7.1f to %+7.1f %+7.1f to %+7.1f (%+.1f, %+.1f)" $unit \
    $count($unit) $added($unit) $cell_area($unit) $x1 $x2 $y1 $y2 \
    [expr {$sum_x($unit) / $weight}] [expr {$sum_y($unit) / $weight}]]
  if {![string match "part: *" $unit]} {
    incr total $count($unit)
  }
}
puts "unit_map: $total cells in [llength $units] units and [llength $loose] other groups,\
  $macros macros; cell boxes in $csv_file"

if {$swap_file ne ""} {
  set missing [array names swapped]
  if {[llength $missing] > 0} {
    puts "FAIL [llength $missing] cells of $swap_file are not in the database, e.g. [lindex $missing 0]"
    exit 1
  }
  set found 0
  set listed {}
  foreach group [lsort [array names swaps_in]] {
    incr found $swaps_in($group)
    lappend listed "$group $swaps_in($group)"
  }
  puts "unit_map: $found cells swapped by the ECO ($swap_file), each in its group: [join $listed {, }]"
}
