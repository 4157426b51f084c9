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
repair_timing -hold -hold_margin 12

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack repaired
report_tree repaired
report_sram_clocks repaired [sram_clock_pins]
lassign [slvt_share] slvt cells
puts [format "cts: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

write_db $flow_dir/cts.odb
