source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] cts_reports.tcl]

read_db $flow_dir/cts_tree.odb

# Setup repair after the tree reads the slow corner alone. With both corners loaded,
# repair_timing spent over ten minutes on its first move on this design (run 07); hold is
# repaired at both corners in the next stage.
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

# SLVT stays allowed here: the share after placement repair was 3.5% of cells (run 07),
# far under the limit of 32%, and the share is reported below.
repair_design
# The margin covers the loss from the tree's estimate to the extracted wires: +1.1 ps here
# became -25.9 ps after detailed routing in run 08.
repair_timing -setup -setup_margin 30 -max_passes 5

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack setup slow
lassign [slvt_share] slvt cells
puts [format "cts_setup: slvt share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

write_db $flow_dir/cts_setup.odb
