source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# every flop must have a scan twin
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    lappend flops [list $inst SDFH$drive$suffix]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}
set flops [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# each flop becomes an SDFH of the same drive and threshold, SI tied low until stitching
set ties_per_cell 16
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set count 0
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no master $twin_name"
  }
  if {$count % $ties_per_cell == 0} {
    set group [expr {$count / $ties_per_cell}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
    set tie_net [odb::dbNet_create $block scan_tie_$group]
    [$tie findITerm L] connect $tie_net
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr count
}
puts "scan: $count flops replaced by scan flops, SI tied by [expr {($count + $ties_per_cell - 1) / $ties_per_cell}] TIELO cells"

write_db $flow_dir/scan.odb
