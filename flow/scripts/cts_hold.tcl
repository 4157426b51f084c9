source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] cts_reports.tcl]

read_db $flow_dir/cts_setup.odb

# slow and fast corners, the SRAM with its one view in both
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

# hold buffers take no SLVT cell
set_dont_use [concat $::env(FLOW_DONT_USE) *_SL]
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
report_slack setup

# Four buffers go in front of each reset synchronizer's first stage, whose D pin the flow
# constraints leave untimed. Scan shift budgets the reset pins from the mean clock arrival
# and clocks the first stages after it, which misses hold there (see run 08's record).
set block [ord::get_db_block]
set reset_buffers 0
foreach inst [$block getInsts] {
  if {![string match *_reset/sync_first* [$inst getName]]} continue
  set d [$inst findITerm D]
  for {set index 0} {$index < 4} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$d getNet] getName] \
      -load_pins [list "[$inst getName]/D"] -buffer_name reset_hold_$reset_buffers
    incr reset_buffers
  }
}
if {$reset_buffers != 8} {
  error "expected two reset synchronizers with four buffers each, placed $reset_buffers"
}
puts "cts: $reset_buffers buffers in front of the reset synchronizers"

# The hold margin covers the fast corner's spread against sign-off, which reads one corner
# at a time. At 16 lanes it is 20 ps, because the wide upper clock nets lose up to 26 ps of
# hold between this estimate and extraction (see run 26's record).
# The compact outline's 18 ps covers the 99.9% quantile of the loss that run 29 read on its own
# layout (17.1 ps over 15,106 endpoints, 23.0 ps at most), as 20 ps covers run 28's (19.8 ps,
# read the same way); the ECO's hold step takes the few endpoints that lose more.
set hold_margin 12
if {[info exists ::env(LANES)] && $::env(LANES) == 16} {
  set hold_margin 20
  if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
    set hold_margin 18
  }
}
repair_timing -hold -hold_margin $hold_margin

# Descriptor copies: the paths from the aclk descriptor registers into the request port end
# in gates shared with the request inputs' setup paths, so the repair cannot buffer them at
# the capturing register. At 16 lanes each launching register whose path stays under the
# launch margin gets two buffers on its output per round. The launch margin adds 20 ps to
# the hold margin because the ECO's trim brings aclk's mean that much earlier, to clk's
# (see run 31's record).
if {[info exists ::env(LANES)] && $::env(LANES) == 16} {
  set launch_margin [expr {$hold_margin + 20}]
  set launch_buffers 0
  for {set round 1} {$round <= 12} {incr round} {
    set launchers [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $launch_margin] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      if {[get_property [get_property $path startpoint_clock] name] ne "aclk"} continue
      if {[get_property [get_property $path endpoint_clock] name] ne "clk"} continue
      dict set launchers [get_full_name [get_nets -of_objects $start]] 1
    }
    if {[dict size $launchers] == 0} break
    foreach net [dict keys $launchers] {
      for {set count 0} {$count < 2} {incr count} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -buffer_name descriptor_hold_$launch_buffers
        incr launch_buffers
      }
    }
    estimate_parasitics -placement
    puts "cts: round $round, [dict size $launchers] aclk launchers under the launch margin"
  }
  puts "cts: $launch_buffers buffers after aclk launchers"
}

# the slew margin covers the rise from this estimate to the extracted wires (see run 08's record)
repair_design -slew_margin 15

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack repaired
report_tree repaired
report_sram_clocks repaired [sram_clock_pins]
lassign [slvt_share] slvt cells
puts [format "cts: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

write_db $flow_dir/cts.odb
