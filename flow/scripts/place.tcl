source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/pdn.odb
read_slow_corner
set_dont_use $::env(FLOW_DONT_USE)
read_constraints $::env(FLOW_ROOT)/flow/constraints/func.sdc
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# scan_mode and scan_en are buffered by name, because buffer_ports skips ports held by
# case analysis
buffer_ports -inputs -outputs
foreach port {scan_mode scan_en} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${port}_input
}

# Placement is wirelength-driven and timing is repaired afterwards, because the
# timing-driven mode rebuffers the whole netlist at every pass and takes over an hour here.
global_placement -density 0.60

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_dir/place.odb
