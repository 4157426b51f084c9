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

# Hold buffers take no SLVT cell. The hold margin covers the fast corner's spread against
# sign-off, which reads one corner at a time.
set_dont_use [concat $::env(FLOW_DONT_USE) *_SL]
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
report_slack setup

# Scan shift times the reset pins as inputs of their clocks with a minimum delay of 0 from
# the mean clock arrival at the port registers, and the first synchronizer stages are
# clocked after that mean; these constraints leave the pins untimed. Run 08's sign-off
# found hold misses of 16 to 22 ps there in the shift mode. Four buffers go in front of
# each first stage's D pin.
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

# At 16 lanes, with the upper clock nets on the three-track rule, three FF hold paths lost 16 to
# 26 ps between this estimate and extraction (run 26's record: the register tree's wide upper nets
# and the data wires come out faster than estimated), so the derivative repairs with 20 ps; at
# global routing that took 6,475 hold buffers against 3,637 and left setup as it was (run 27).
set hold_margin 12
if {[info exists ::env(LANES)] && $::env(LANES) == 16} {
  set hold_margin 20
}
repair_timing -hold -hold_margin $hold_margin

# slew: run 08's sign-off found eight pins up to 26 ps over the 320 ps limit at SS on the
# extracted wires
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
