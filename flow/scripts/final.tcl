source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $flow_dir/reports
file mkdir $report_dir

# slow and fast corners
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

# fill and decap cells
set fillers {}
foreach vt $thresholds {
  set tag [string range $vt 0 end-2]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    if {[$db findMaster ${name}_ASAP7_75t_$tag] eq "NULL"} {
      error "no master ${name}_ASAP7_75t_$tag"
    }
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose

# supply pins on their nets
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins off their net after global_connect"
}

write_db $flow_dir/final.odb

# The keep-out's routing obstructions stay in final.odb for the layout checks and are left
# out of the DEF, because KLayout would stream them as metal.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $flow_dir/final.def

# netlist without physical cells
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/final.v

# ASAP7 has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef

set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc

# slack summary
set summary [open $report_dir/final_summary.txt w]
foreach corner {slow fast} {
  foreach group {crossbar tags clk aclk} {
    set line [format "%-4s %-8s" $corner $group]
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $group -scenes $corner -path_delay $delay \
        -sort_by_slack -group_path_count 100000 -slack_max 1e6]
      if {![llength $paths]} {
        error "path group $group has no $delay paths at $corner"
      }
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      append line [format "  %s wns %8.1f tns %10.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property [lindex $paths 0] slack] $total]
    }
    puts $summary $line
  }
}

# register clock arrival
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts $summary [format "%-4s %-4s insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
      $corner $clock [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$mean * 1e12}] \
      [expr {($latest - $earliest) * 1e12}]]
  }
}

# slvt share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
close $summary

foreach group {crossbar tags clk aclk} {
  foreach corner {slow fast} {
    report_checks -path_group $group -scenes $corner -path_delay min_max -fields {fanout capacitance slew} \
      -digits 1 > $report_dir/final_${group}_$corner.rpt
  }
}
report_clock_skew -setup -digits 1 > $report_dir/final_clock_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/final_clock_skew.rpt

puts [read [open $report_dir/final_summary.txt]]
