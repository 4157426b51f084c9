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

source [file join [file dirname [info script]] place.tcl]
