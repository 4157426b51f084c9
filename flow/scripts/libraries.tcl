set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set thresholds $::env(FLOW_VT)

# physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $thresholds {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
set sram_lef $platform/lef/fakeram_256x64.lef

# slow corner
set slow_libs {}
foreach vt $thresholds {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x64.lib

proc read_slow_corner {} {
  source $::platform/liberty_suppressions.tcl
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# any warning while the SDC is read stops the stage, because OpenSTA only warns about a
# constraint that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[regexp -line {^\[WARNING [^\]]*\].*$} $log warning]} {
    error "reading $sdc: $warning"
  }
}

# every endpoint and port constrained, one clock a register, no loops
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    -no_input_delay -no_output_delay
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup: $log"
  }
}
