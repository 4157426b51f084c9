source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/place.odb
read_slow_corner
set_dont_use $::env(FLOW_DONT_USE)
read_constraints $::env(FLOW_ROOT)/flow/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
report_worst_slack -max
# Ten passes with a 20 ps margin: three passes at 10 ps left -53.6 ps on run 07's
# placement, ten at 20 ps left -6.8 ps (-13.0 after legalisation) in 516 s at 3 threads,
# with SLVT at 4.1% of cells.
repair_timing -setup -setup_margin 20 -max_passes 10
report_worst_slack -max

detailed_placement
check_placement -verbose

write_db $flow_dir/resize.odb
