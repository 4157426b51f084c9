# slack by corner and group
proc report_slack {stage {corners {slow fast}}} {
  foreach corner $corners {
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

# register clock arrival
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

# SRAM clock arrival
proc report_sram_clocks {stage pins} {
  set means [lindex [::clock_arrival::measure clk] 2]
  foreach pin $pins {
    set name [[$pin getInst] getName]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/clk] vertices] 0] rise]
    foreach corner [dict keys [dict get $arrival clk]] {
      puts [format "%s: %s clock %.1f ps at %s, registers' mean %.1f ps" $stage $name \
        [expr {[dict get $arrival clk $corner] * 1e12}] $corner [expr {[dict get $means $corner] * 1e12}]]
    }
  }
}

# SRAM clock pins
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# slvt share without taps
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
