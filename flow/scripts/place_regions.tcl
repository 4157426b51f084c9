# The derivative's placement is the block's, with the unit regions steering global placement
# only. Buffers that repair adds join no group, and the legalizer failed to move them out of
# the regions (DPL-0036 on 14 cells), so the groups go just before legalization.
rename detailed_placement block_detailed_placement
proc detailed_placement {args} {
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  block_detailed_placement {*}$args
}

# Two nets from the banks into the crossbar region passed repair on the placement estimate
# and ended 0.5 and 1.9 ps over the 320 ps slew limit once routed (run 16), so the first
# repair keeps a third of the limit in hand.
rename repair_design block_repair_design
proc repair_design {args} {
  block_repair_design -slew_margin 30 -cap_margin 20 {*}$args
}

source [file join [file dirname [info script]] place.tcl]
