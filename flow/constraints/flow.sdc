# The flow times the shift paths as well, so that scan inputs and clock gate test enables
# get hold repair, and reads the functional constraints without the case analysis on
# scan_en. scan_mode stays at 0, because with it free the reset pins reach every reset
# through the synchronizer bypass under their one-period bound.
set functional [open [file join $::env(FLOW_ROOT) flow constraints func.sdc]]
set kept {}
set dropped 0
foreach line [split [read $functional] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+0\s+\[get_ports\s+scan_en\]\s*$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $functional
if {$dropped != 1} {
  error "expected one case analysis on scan_en in func.sdc, found $dropped lines"
}
eval [join $kept "\n"]

# scan_en holds still in functional operation and switches only for test, at the shift
# clock that shift.sdc times, so the flow keeps its hold checks alone. Timed at
# 909 ps, the 8,100-load scan_en tree held every scan flop as a setup violation.
set_false_path -setup -from [get_ports scan_en]

# path groups
proc registers_in {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no registers match $pattern"
  }
  return $found
}
group_path -name crossbar -from [registers_in *u_bank/*] -to [registers_in *u_crossbar/*]
group_path -name tags -from [concat [registers_in *u_pass_sequencer/*] [registers_in *u_tile_tags/*]] \
  -to [concat [registers_in *u_tile_tags/*] [registers_in *u_bank/*]]
