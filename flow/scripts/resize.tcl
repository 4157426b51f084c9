source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/place.odb
read_slow_corner
set_dont_use $::env(FLOW_DONT_USE)
read_constraints $::env(FLOW_ROOT)/flow/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
report_worst_slack -max
# Ten passes with a 20 ps margin, because fewer passes at a smaller margin left this
# placement far short of setup (see run 07's record).
repair_timing -setup -setup_margin 20 -max_passes 10
report_worst_slack -max

detailed_placement
check_placement -verbose

write_db $flow_dir/resize.odb
