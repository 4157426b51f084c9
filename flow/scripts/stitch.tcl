source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/resize.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# The domain is the clock port reached through clock buffers and clock gates. An inverter
# or any other driver stops the stage, since its flops would shift on another edge.
proc clock_domain {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
}

# scan flops by domain
set flop_total 0
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    error "[$inst getName] is a $master, not a scan flop"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $domain [list $inst $x $y]
  dict set domain_of $inst $domain
  incr flop_total
}

# synchronizer first stages
set sync_first {}
foreach inst [dict keys $domain_of] {
  if {[regexp {^u_(core|axi)_reset/sync_first\y} [$inst getName]]} {
    lappend sync_first $inst
  }
}
if {[llength $sync_first] != 2} {
  error "expected two synchronizer first stages, found [llength $sync_first]"
}

# one chain for each domain, then each further chain to the domain whose chains are
# longest, so the longest chain is as short as the split allows
set by_size [lsort -integer -decreasing -index 1 \
  [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]]
if {[llength $by_size] > $chain_count} {
  error "too many clock domains for $chain_count chains: [dict keys $domains]"
}
foreach entry $by_size {
  dict set chains_of [lindex $entry 0] 1
}
for {set assigned [llength $by_size]} {$assigned < $chain_count} {incr assigned} {
  set longest ""
  set longest_length 0
  foreach entry $by_size {
    lassign $entry domain size
    set length [expr {($size + [dict get $chains_of $domain] - 1) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Each domain is cut into regions of equal flop count by recursive bisection across the
# longer side, so every chain stays local and lengths within a domain differ by one at most.
proc split_region {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set first_count [tcl::mathop::+ {*}$first_sizes]
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  return [concat \
    [split_region [lrange $sorted 0 [expr {$first_count - 1}]] $first_sizes] \
    [split_region [lrange $sorted $first_count end] [lrange $sizes $half end]]]
}

# A region is walked up and down columns of width sqrt(3 area / flops), which balances
# column changes against steps within a column. The column count is even, so the chain
# starts and ends at the bottom of its region, on the side of the scan ports.
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set columns [expr {max(2, round(sqrt(double($width) * [llength $flops] / (3.0 * $height))))}]
  set columns [expr {$columns + $columns % 2}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {min($columns - 1, int(double($x - $left) * $columns / $width))}]
    if {$column % 2 == 0} {
      set step [expr {$y - $bottom}]
    } else {
      set step [expr {$height - ($y - $bottom)}]
    }
    lappend keyed [list [expr {$column * ($height + 1) + $step}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# The largest domain takes the lowest chain numbers, so that the constraints can name the
# scan ports of each clock: chains 0 to 13 on clk and 14 and 15 on aclk. Any other split
# stops the stage until the constraints follow it.
if {[dict get $chains_of clk] != 14 || [dict get $chains_of aclk] != 2} {
  error "chains split as $chains_of, while the constraints put chains 0 to 13 on clk and 14 and 15 on aclk"
}

# Within a domain, regions are matched to scan ports from west to east. A chain that would
# end on a synchronizer first stage swaps its last two flops.
set chains [dict create]
set first_index 0
foreach entry $by_size {
  set domain [lindex $entry 0]
  set members [dict get $domains $domain]
  set count [dict get $chains_of $domain]
  set sizes {}
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {[llength $members] / $count + ($i < [llength $members] % $count)}]
    set index [expr {$first_index + $i}]
    lappend ports [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  set regions {}
  foreach region [split_region $members $sizes] {
    set xs [lmap flop $region {lindex $flop 1}]
    lappend regions [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [serpentine $region]]
  }
  foreach region [lsort -integer -index 0 $regions] port [lsort -integer -index 1 $ports] {
    set order [lindex $region 1]
    if {[lindex $order end] in $sync_first} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    dict set chains [lindex $port 0] [list $domain $order]
  }
  incr first_index $count
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
  lassign [dict get $chains $chain_index] domain order

  # scan input buffer
  set bterm [$block findBTerm "scan_in\[$chain_index\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 0} {
    error "scan_in\[$chain_index\] is expected on a net without loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain_index}_input]
  [$buffer findITerm A] connect $port_net
  set shift_net [odb::dbNet_create $block scan_in_${chain_index}_buffered]
  [$buffer findITerm Y] connect $shift_net
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # flops
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }

  # Synthesis drives every scan_out through a buffer of its own from one tie cell. The
  # buffer stays as the port buffer.
  set port_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
      [llength [$port_net getITerms]] != 1} {
    error "scan_out\[$chain_index\] is expected to have a buffer of its own"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $shift_net
}

# tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[output_of $inst] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "stitch: $removed unused tie cells removed"

# Check the result from the netlist alone: walk each chain from its scan_in port along the
# SI pins to its scan_out port.
set walked [dict create]
set chain_list {}
set longest 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "chain $index: scan_in\[$index\] does not drive exactly one buffer"
  }
  set net [[output_of [[lindex $loads 0] getInst]] getNet]
  set order {}
  set wire 0
  set previous [[lindex $loads 0] getInst]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $index: net [$net getName] drives [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    if {[dict exists $walked $inst]} {
      error "chain $index: [$inst getName] is reached twice"
    }
    dict set walked $inst $index
    lappend order $inst
    lassign [$previous getLocation] x1 y1
    lassign [$inst getLocation] x2 y2
    set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] == 0} {
    error "chain $index is empty"
  }
  set domain [dict get $domain_of [lindex $order 0]]
  foreach inst $order {
    if {[dict get $domain_of $inst] ne $domain} {
      error "chain $index crosses from $domain to [dict get $domain_of $inst] at [$inst getName]"
    }
  }
  if {[lindex $order end] in $sync_first} {
    error "chain $index ends on the synchronizer first stage [[lindex $order end] getName]"
  }
  set reaches_port 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      foreach bterm [[[output_of $inst] getNet] getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          set reaches_port 1
        }
      }
    }
  }
  if {!$reaches_port} {
    error "chain $index: the last flop [[lindex $order end] getName] does not reach scan_out\[$index\] through a buffer"
  }
  set longest [expr {max($longest, [llength $order])}]
  puts [format "stitch: chain %2d  %-4s  %4d flops  %7.1f um  first %s  last %s" $index $domain \
    [llength $order] [expr {double($wire) / $dbu}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  lappend chain_list "chain $index $domain [llength $order]"
  foreach inst $order {
    lappend chain_list [$inst getName]
  }
}
if {[dict size $walked] != $flop_total} {
  error "[expr {$flop_total - [dict size $walked]}] of $flop_total scan flops are not on a chain"
}
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file [join $chain_list \n]
close $chain_file
puts "stitch: $flop_total flops on $chain_count chains, longest $longest"

detailed_placement
check_placement -verbose

write_db $flow_dir/stitch.odb
