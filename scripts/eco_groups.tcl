source $::env(FLOW_ROOT)/flow/scripts/libraries.tcl
read_db $flow_dir/drt.odb
set block [ord::get_db_block]
define_corners slow
source $platform/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
set ::clock_tree_built 1
read_constraints $::env(FLOW_ROOT)/flow/constraints/flow.sdc
read_spef -corner slow $flow_dir/eco_routed.spef
set clock_swaps 0
set data {}
set f [open $flow_dir/reports/eco_swaps.txt]
foreach line [split [read $f] "\n"] {
  if {$line eq ""} continue
  lassign [split $line " "] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_groups: $name not in drt.odb" }
  if {[[$inst getMaster] getName] ne $old} { error "eco_groups: $name is not $old in drt.odb" }
  set clock 0
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} {
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$new] 0]
    incr clock_swaps
  } else {
    dict set data $name $new
  }
}
close $f
puts "eco_groups: $clock_swaps clock cells trimmed, [dict size $data] data cells swapped"
# each swapped data cell counts under the group of its worst path below the ECO's setup
# target, one path an endpoint as the ECO's first round reads them
set target $::env(ECO_TARGET)
set group_of {}
set endpoints {}
foreach group {crossbar tags clk aclk} {
  set paths [find_timing_paths -path_group $group -scenes slow -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
  dict set endpoints $group [llength $paths]
  foreach path $paths {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {![dict exists $data $name]} continue
      if {![dict exists $group_of $name] || [lindex [dict get $group_of $name] 1] > $slack} {
        dict set group_of $name [list $group $slack]
      }
    }
  }
}
set counts {crossbar 0 tags 0 clk 0 aclk 0 none 0}
dict for {name new} $data {
  if {[dict exists $group_of $name]} {
    dict incr counts [lindex [dict get $group_of $name] 0]
  } else {
    dict incr counts none
  }
}
foreach group {crossbar tags clk aclk} {
  puts [format "eco_groups: %-8s %5d endpoints under %s ps, %5d cells swapped" $group [dict get $endpoints $group] $target [dict get $counts $group]]
}
puts [format "eco_groups: %d swapped cells on no such path (later rounds or slew)" [dict get $counts none]]
