source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] cts_reports.tcl]

read_db $flow_dir/cts_tree.odb

# Setup repair reads the slow corner alone, because repair_timing was far too slow with both
# corners loaded (see run 07's record). Hold is repaired at both corners in the next stage.
define_corners slow
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}

set_dont_use $::env(FLOW_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
report_slack tree slow

# SLVT stays allowed, because the share after placement repair is far under the
# specification's limit, and the share is reported below.
repair_design
# The margin covers the loss from the tree's estimate to the extracted wires (see run 08's
# record).
repair_timing -setup -setup_margin 30 -max_passes 5

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack setup slow
lassign [slvt_share] slvt cells
puts [format "cts_setup: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

write_db $flow_dir/cts_setup.odb
