source [file join [file dirname [info script]] .. flow scripts libraries.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set level $::env(LEVEL)
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc examples {items} {
  if {![llength $items]} {
    return none
  }
  return [lrange $items 0 9]
}

# every view present
set lef $views_dir/$level.lef
set netlist $views_dir/$level.v
set liberty $views_dir/${level}_$corner.lib
set sdc $views_dir/${level}_${mode}_$corner.sdc
set missing {}
foreach file [list $views_dir/$level.gds $lef $netlist $liberty $views_dir/${level}_$corner.spef $sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    lappend missing [file tail $file]
  }
}
if {[llength $missing]} {
  puts "FAIL views_$corner: missing or empty: $missing"
  exit 1
}
puts "PASS views_$corner: all present in $views_dir"

# abstract, on the kit's technology
read_lef $tech_lef
foreach cell_lef $cell_lefs {
  read_lef $cell_lef
}
read_lef $sram_lef
if {[catch {read_lef $lef} message]} {
  puts "FAIL lef: [file tail $lef] does not load: $message"
  exit 1
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro $level in [file tail $lef]"
  exit 1
}

# LEF pins by edge
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
    continue
  }
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0} {
        lappend edges west
      } elseif {[$box xMax] >= $width} {
        lappend edges east
      } elseif {[$box yMax] >= $height} {
        lappend edges north
      } elseif {[$box yMin] <= 0} {
        lappend edges south
      } else {
        lappend edges inside
      }
      lappend layers [[$box getTechLayer] getName]
    }
  }
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] \
    [lsort -unique $edges] [lsort -unique $layers]]
}

# netlist ports
set netlist_pins {}
set ports {}
set module ""
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {$module eq ""} {
    regexp {^\s*module\s+(\S+)\s*\(} $line -> module
  } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $name $direction $msb $lsb]
    if {$msb eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
}
close $source
if {$module ne $level || ![llength $ports]} {
  puts "FAIL netlist: [file tail $netlist] has no module $level with ports (found '$module')"
  exit 1
}

# Liberty of the corner
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
source $platform/liberty_suppressions.tcl
foreach vt $thresholds {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
utl::teeStringBegin
set failed [catch {read_liberty $liberty} message]
set log [utl::teeStringEnd]
if {$failed || [regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $log message]} {
  puts "FAIL liberty_$corner: [file tail $liberty] does not load: $message"
  exit 1
}
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  puts "FAIL liberty_$corner: [llength $cells] cells $level in the libraries read"
  exit 1
}

set liberty_pins {}
set liberty_supplies {}
set iterator [[lindex $cells 0] liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    lappend liberty_supplies [get_name $port]
  } elseif {[$port has_members]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set liberty_pins [get_name $member] [get_property $member direction]
    }
    $members finish
  } else {
    dict set liberty_pins [get_name $port] [get_property $port direction]
  }
}
$iterator finish

# wrapper around the block
file mkdir $check_dir
set wrapper $check_dir/${level}_wrapper.v
set target [open $wrapper w]
puts $target "module ${level}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  if {$msb eq ""} {
    puts $target "  $direction $name;"
  } else {
    puts $target "  $direction \[$msb:$lsb\] $name;"
  }
}
puts $target "  $level u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $target "endmodule"
close $target

read_verilog $wrapper
utl::teeStringBegin
set failed [catch {link_design ${level}_wrapper} message]
set log [utl::teeStringEnd]
if {$failed || [regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $log message]} {
  puts "FAIL wrapper_$corner: the block does not link: $message"
  exit 1
}

# mode constraints
if {[catch {read_constraints $sdc} message]} {
  puts "FAIL sdc_${mode}_$corner: $message"
  exit 1
}
# The model has no arc to an output tied to a constant, which leaves that port without an
# arrival on the wrapper, so unconstrained endpoints are not asked for here.
utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks -no_input_delay -no_output_delay
set log [string trim [utl::teeStringEnd]]
result sdc_${mode}_$corner [expr {$log eq ""}] "[file tail $sdc] on the wrapper: [expr {$log eq "" ? "every port constrained" : $log}]"

# The Liberty is written from the func constraints, so its pins and figures are checked
# in that mode alone.
if {$mode ne "func"} {
  if {$failures} {
    puts "check_views: $failures checks failed at $corner in $mode"
    exit 1
  }
  puts "check_views: all checks passed at $corner in $mode"
  exit 0
}

# pin names and directions
set names [lsort -unique [concat [dict keys $lef_pins] [dict keys $liberty_pins] [dict keys $netlist_pins]]]
set absent {}
set directions {}
foreach name $names {
  set seen {}
  foreach {view pins} [list LEF $lef_pins Liberty $liberty_pins netlist $netlist_pins] {
    if {[dict exists $pins $name]} {
      lappend seen [list $view [lindex [dict get $pins $name] 0]]
    } else {
      lappend absent "$name not in the $view"
    }
  }
  if {[llength [lsort -unique -index 1 $seen]] > 1} {
    lappend directions "$name ([join $seen {, }])"
  }
}
result pin_names_$corner [expr {![llength $absent]}] \
  "[dict size $lef_pins] LEF, [dict size $liberty_pins] Liberty and [dict size $netlist_pins] netlist pins, missing: [examples $absent]"
result supply_pins_$corner [expr {[lsort $lef_supplies] eq [lsort $liberty_supplies]}] \
  "LEF [examples [lsort $lef_supplies]], Liberty [examples [lsort $liberty_supplies]]"
result pin_directions_$corner [expr {![llength $directions]}] \
  "[dict size $liberty_pins] Liberty pins, directions that differ: [examples $directions]"

# LEF pins on the floorplan's edges: request and result west on M4, fill north on M5,
# the rest south on M5
set misplaced {}
dict for {name pin} $lef_pins {
  lassign $pin direction edges layers
  switch -glob -- $name {
    req_* - res_* {
      set plan {west M4}
    }
    fill_* {
      set plan {north M5}
    }
    default {
      set plan {south M5}
    }
  }
  if {[list $edges $layers] ne $plan} {
    lappend misplaced "$name ($edges $layers)"
  }
}
result pin_sides_$corner [expr {![llength $misplaced]}] \
  "[dict size $lef_pins] LEF pins against the outline [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um; misplaced: [examples $misplaced]"

# Flat figures against the Liberty's. Setup and hold are the scalar setup_rising and
# hold_rising values, which have no slew index because the model is written without driving
# cells. Clock to output is the rising_edge arc looked up at the load on the wrapper's port:
# 4 fF from the constraints plus the pin capacitance, which the model takes from the block's
# own net to the pin. The model holds one clock-to-output figure, the latest, so early
# arrivals at the outputs are not compared.
set figures_file $::env(CHECK_FIGURES)
if {![file exists $figures_file]} {
  puts "FAIL figures_$corner: no flat figures in $figures_file"
  exit 1
}
set flat {}
set exempt {}
set untimed {}
set source [open $figures_file]
while {[gets $source line] >= 0} {
  switch [lindex $line 0] {
    setup - hold - output {
      dict set flat [lrange $line 0 4] [lindex $line 5]
    }
    constant - unloaded {
      dict set exempt [lindex $line 1] [lindex $line 0]
    }
    default {
      lappend untimed [lrange $line 1 end]
    }
  }
}
close $source

set model {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
  switch [$edge role] {
    setup {
      set kind setup
      set side max
    }
    hold {
      set kind hold
      set side min
    }
    "Reg Clk to Q" {
      set kind output
      set side max
    }
    default {
      continue
    }
  }
  set pin [[$edge to_pin] port_name]
  set clock [[$edge from_pin] port_name]
  foreach arc [$edge timing_arcs] {
    set key [list $kind $pin $clock [$arc from_edge_name] [$arc to_edge_name]]
    dict set model $key [expr {[$edge arc_delay $arc [sta::cmd_scene] $side] * 1e12}]
  }
}

set tolerance 5.0
foreach kind {setup hold output} {
  set keys [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
  set compared 0
  set largest 0.0
  set largest_at ""
  set wrong {}
  foreach key $keys {
    lassign $key key_kind pin clock clock_edge edge
    if {$key_kind ne $kind} continue
    if {![dict exists $model $key]} {
      lappend wrong "$pin $edge from $clock $clock_edge: no Liberty arc"
      continue
    }
    if {![dict exists $flat $key]} {
      lappend wrong "$pin $edge from $clock $clock_edge: no flat path"
      continue
    }
    set library_figure [dict get $model $key]
    set flat_figure [dict get $flat $key]
    set difference [expr {round(100.0 * ($library_figure - $flat_figure)) / 100.0}]
    puts [format "%-6s %-18s %-4s %-4s %-4s Liberty %8.2f flat %8.2f difference %6.2f ps" \
      $kind $pin $clock $clock_edge $edge $library_figure $flat_figure $difference]
    incr compared
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set largest_at "$pin $edge"
    }
    if {abs($difference) > $tolerance} {
      lappend wrong [format "%s %s differs by %.2f ps" $pin $edge $difference]
    }
  }
  result ${kind}_$corner [expr {$compared > 0 && ![llength $wrong]}] \
    [format "%d figures, largest difference %.2f ps (%s), limit %.0f ps, faults: %s" \
      $compared $largest $largest_at $tolerance [examples $wrong]]
}

# every pin timed, a clock, held constant or reaching no cell
set clock_pins {}
foreach clock [all_clocks] {
  lappend clock_pins [get_full_name [lindex [$clock sources] 0]]
}
set timed {}
foreach key [concat [dict keys $flat] [dict keys $model]] {
  dict set timed [lindex $key 1] 1
}
dict for {name direction} $liberty_pins {
  if {![dict exists $timed $name] && ![dict exists $exempt $name] && $name ni $clock_pins} {
    lappend untimed $name
  }
}
result timed_pins_$corner [expr {![llength $untimed]}] \
  "[dict size $timed] pins timed, clocks $clock_pins, [llength [lsearch -all [dict values $exempt] constant]] constant, [llength [lsearch -all [dict values $exempt] unloaded]] reaching no cell; untimed: [examples $untimed]"

if {$failures} {
  puts "check_views: $failures checks failed at $corner in $mode"
  exit 1
}
puts "check_views: all checks passed at $corner in $mode"
