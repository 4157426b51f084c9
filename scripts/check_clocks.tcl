source [file join [file dirname [info script]] .. flow scripts libraries.tcl]

if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $flow_dir/final.odb
}
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
} else {
  set corner SS
}
if {![file exists $odb]} {
  puts "FAIL database $odb not found"
  exit 1
}
if {$corner ni {SS TT FF}} {
  puts "FAIL corner $corner is not one of SS TT FF"
  exit 1
}
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Liberty of one corner. The kit holds two SIMPLE RVT FF files, so each group is read
# from its dated release as the platform configuration names it.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
source $platform/liberty_suppressions.tcl
foreach vt $thresholds {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $odb
set block [ord::get_db_block]

# extracted parasitics once the design is routed, placement estimates before
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The parasitics are read from the corner's SPEF view, because the timer saw far less than
# the routed load after an extraction in this session (see run 10's record).
if {$routed} {
  if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL the routed database needs a SPEF file in CHECK_SPEF"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# clk and aclk trees differ in insertion, so the paths between them are reported with
# the constraints' derates and uncertainty
foreach {from to} {clk aclk aclk clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -sort_by_slack -group_path_count 1]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {![llength $paths]} {
      result ${check}_${from}_to_$to 0 "no $check paths from $from to $to at $corner"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    result ${check}_${from}_to_$to [expr {$slack >= 0}] \
      [format "%.1f ps at %s, to %s" $slack $corner [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}

# The budget is for the tree itself, so the 5% OCV derates of the constraints are taken
# off. Left on, the early and late sides would add about a tenth of the latency to the skew.
unset_timing_derate

# latency from the clock port
set insertion_limit 300.0
set skew_limit 40.0
set fanout_limit 64
foreach clock {clk aclk} {
  set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
  if {![llength $sinks]} {
    result tree_$clock 0 "no register clock pins on $clock at $corner"
    continue
  }
  set source [sta::get_port_pin [get_ports $clock]]
  set origin [get_property $source arrival_max_rise]
  set leaves {}
  set srams 0
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set latency [expr {[get_property $pin arrival_max_rise] - $origin}]
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
    dict incr leaves [get_full_name [get_nets -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      incr srams
    }
  }

  # A net that still drives more than 64 register clock pins was never buffered by
  # clock tree synthesis, whose leaf clusters are far smaller.
  set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 1]
  result tree_$clock [expr {$widest <= $fanout_limit}] \
    "[llength $sinks] sinks ($srams SRAM) on [dict size $leaves] leaf nets, widest $widest (at most $fanout_limit)"

  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set detail [format "%.1f to %.1f ps at %s, %s" [lindex $earliest 0] [lindex $latest 0] $corner $parasitics]
  set skew_detail [format "%.1f ps at %s, from %s to %s" $skew $corner [lindex $earliest 1] [lindex $latest 1]]
  if {$corner eq "SS"} {
    result insertion_$clock [expr {[lindex $latest 0] < $insertion_limit}] "$detail (under $insertion_limit)"
    result skew_$clock [expr {$skew < $skew_limit}] "$skew_detail (under $skew_limit)"
  } else {
    result insertion_$clock 1 "$detail (budget applies at SS)"
    result skew_$clock 1 "$skew_detail (budget applies at SS)"
  }
}

if {$failures} {
  puts "check_clocks: $failures checks failed on $odb at $corner"
  exit 1
}
puts "check_clocks: all checks passed on $odb at $corner"
