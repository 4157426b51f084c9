source [file join [file dirname [info script]] .. flow scripts libraries.tcl]

set corner $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_DIR)
set level $::env(LEVEL)
set figures_file $::env(CHECK_FIGURES)
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
} else {
  set odb $flow_dir/final.odb
}
set spef $views_dir/${level}_$corner.spef
set func_sdc $::env(FLOW_ROOT)/flow/constraints/func.sdc
foreach file [list $odb $spef $func_sdc] {
  if {![file exists $file]} {
    puts "FAIL flat_$corner: $file not found"
    exit 1
  }
}

# Liberty of one corner. The kit holds two SIMPLE RVT FF files, so each group is read
# from its dated release as the platform configuration names it.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
source $platform/liberty_suppressions.tcl
foreach vt $thresholds {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $odb

# the Liberty's constraints, the functional ones without set_driving_cell
file mkdir [file dirname $figures_file]
set source [open $func_sdc]
set lines [split [read $source] \n]
close $source
set model_sdc [file rootname $figures_file].sdc
set target [open $model_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $target

set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]

utl::teeStringBegin
read_spef $spef
set log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) [^\]]*\].*$} $log message]} {
  puts "FAIL flat_$corner: reading [file tail $spef]: $message"
  exit 1
}

# The Liberty holds nominal delays, because write_timing_model sets the derates of the
# constraints aside, so the flat figures are taken without them too.
unset_timing_derate
report_worst_slack -max -digits 1

set figures [open $figures_file.part w]
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
}

# Setup at an input is the worst path to each clock, taken as the data delay from the pin
# less the capture clock's latency plus the register's setup time. The reset inputs'
# set_max_delay paths count the same way, as they do in the model. Hold is the worst
# shortest path to each clock, the capture clock's latency less the data delay plus the
# register's hold time.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} continue
  set value [sta::pin_case_logic_value $pin]
  if {$value in {0 1}} {
    puts $figures "constant $name $value"
    continue
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {!$loaded} {
    puts $figures "unloaded $name"
    continue
  }
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] eq "NULL"} {
        puts $figures "unchecked $name $edge [get_full_name [$end pin]]"
        continue
      }
      set start [[$end path] start_path]
      set setup [expr {[$end data_arrival_time] - [$start arrival] - [$end target_clk_delay] + [$end margin]}]
      set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $figures [format "setup %s %s %s %s %.3f" $name [dict get $clock_ports [get_name [$end target_clk]]] \
        $clock_edge $edge [expr {$setup * 1e12}]]
    }
    foreach end [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check] || [$end target_clk] eq "NULL"} {
        puts $figures "unchecked $name $edge [get_full_name [$end pin]] min"
        continue
      }
      set start [[$end path] start_path]
      set hold [expr {[$end target_clk_delay] - ([$end data_arrival_time] - [$start arrival]) + [$end margin]}]
      set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $figures [format "hold %s %s %s %s %.3f" $name [dict get $clock_ports [get_name [$end target_clk]]] \
        $clock_edge $edge [expr {$hold * 1e12}]]
    }
  }
}

# outputs: the latest arrival from each clock edge at the clock port, at the load of the
# constraints
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    puts $figures "constant $name $value"
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set latest {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        puts $figures "unclocked $name $edge [$path tag]"
        continue
      }
      set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
      set key [list [dict get $clock_ports $clock] $clock_edge]
      if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
        dict set latest $key $delay
      }
    }
    $paths finish
    dict for {key delay} $latest {
      puts $figures [format "output %s %s %s %s %.3f" $name {*}$key $edge [expr {$delay * 1e12}]]
    }
  }
}
close $figures
file rename -force $figures_file.part $figures_file
puts "flat_$corner: figures in $figures_file"
