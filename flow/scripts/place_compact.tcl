# Placement of the compact outline: the derivative's placement (place_regions.tcl) at a
# target density of 0.70 in place of 0.60. At 0.60 the front end spread out of the west of
# the band into the north gap, which split the projection unit across the crossbar region and
# left its carry-save paths 137 ps short at global routing (see run 29's record).
rename global_placement compact_global_placement
proc global_placement {args} {
  set at [lsearch -exact $args -density]
  if {$at < 0} {
    error "global_placement was called without -density"
  }
  lset args [expr {$at + 1}] 0.70
  compact_global_placement {*}$args
}

source [file join [file dirname [info script]] place_regions.tcl]
