source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/grt.odb
set report_dir $flow_dir/reports
file mkdir $report_dir
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

# The router stops at 64 iterations, far past the point where a clean block converges, so
# a count left over means the layout needs a change rather than more passes.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 64 -output_drc $report_dir/drt_violations.rpt -verbose 1

# The routed database is kept whatever the count, so that the sign-off's DRC check judges
# what is left.
write_db $flow_dir/drt.odb

# antennas
set antenna_nets [check_antennas -report_file $report_dir/drt_antennas.rpt]
puts "drt: $antenna_nets nets with antenna violations"
if {$antenna_nets} {
  puts "drt: WARNING $antenna_nets nets break the antenna rules, listed in $report_dir/drt_antennas.rpt"
}

# violations left
set violations 0
if {[file exists $report_dir/drt_violations.rpt]} {
  set report [open $report_dir/drt_violations.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match violation* $line]} {
      incr violations
    }
  }
  close $report
}
puts "drt: $violations violations"
if {$violations} {
  puts "drt: WARNING detailed routing left $violations violations, listed in $report_dir/drt_violations.rpt"
}
