# Hold at FF of every endpoint within HOLD_WINDOW ps of a miss, read in one session with the
# fast corner alone: on HOLD_DB with the flow's placement estimate (the tree step's hold
# repair reads this one) or, with HOLD_SPEF given, with that extraction. Writes one line per
# endpoint (pin, slack in ps) to HOLD_OUT; scripts/hold_reading.py compares two such files.
source $::env(FLOW_ROOT)/flow/scripts/libraries.tcl
read_db $::env(HOLD_DB)
define_corners fast
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
}
set window [expr {[info exists ::env(HOLD_WINDOW)] ? $::env(HOLD_WINDOW) : 60.0}]
set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window] {
  set pin [get_full_name [get_property $path endpoint]]
  puts $out [format "%s %.2f" $pin [get_property $path slack]]
  incr count
}
close $out
puts "hold_reading: $count endpoints within $window ps written to $::env(HOLD_OUT)"
