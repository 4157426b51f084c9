# The unit regions steer global placement only. Their groups are removed just before
# legalization, because repair's buffers join no group and the legalizer cannot move them
# out of the regions (DPL-0036).
rename detailed_placement block_detailed_placement
proc detailed_placement {args} {
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  block_detailed_placement {*}$args
}

# The first repair keeps slew and capacitance margins, because nets from the banks into the
# crossbar region that passed on the placement estimate ended over the slew limit once
# routed (see run 16's record).
rename repair_design block_repair_design
proc repair_design {args} {
  block_repair_design -slew_margin 30 -cap_margin 20 {*}$args
}

# The BUFx2 trees that synthesis built from the pass key registers to the tag comparators
# are taken out, because their routed wires in the crowded tags region came out well above
# the placement estimate (see run 22's record). After a first placement each key register
# with 8 loads or more is copied for each quarter of its loads by position, with the
# inverters between them, and placement runs again, so that repair_design buffers four
# short nets.
proc key_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_pass_sequencer/p_key*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no pass key registers found"
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# loads past the inverters, as instance/pin names
proc key_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_inverter $inst]} {
      lappend loads {*}[key_loads [output_net $inst]]
    } else {
      lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# the loads split in two at the median of their wider spread, twice
proc split_loads {loads} {
  set points {}
  foreach {inst pin} $loads {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    lappend points [list $inst $pin $x $y]
  }
  set xs [lmap point $points {lindex $point 2}]
  set ys [lmap point $points {lindex $point 3}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set points [lsort -real -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [list [concat {*}[lmap point [lrange $points 0 [expr {$half - 1}]] {lrange $point 0 1}]] \
    [concat {*}[lmap point [lrange $points $half end] {lrange $point 0 1}]]]
}

# moves the group's loads from net to copy, copying inverters on the way; 1 if any moved
proc move_loads {net copy group suffix} {
  set block [ord::get_db_block]
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_inverter $inst]} {
      set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
      set twin_net [odb::dbNet_create $block "[[output_net $inst] getName]_$suffix"]
      [$twin findITerm A] connect $copy
      [$twin findITerm Y] connect $twin_net
      if {[move_loads [output_net $inst] $twin_net $group $suffix]} {
        set moved 1
      } else {
        [$twin findITerm A] disconnect
        [$twin findITerm Y] disconnect
        odb::dbInst_destroy $twin
        odb::dbNet_destroy $twin_net
      }
    } elseif {[dict exists $group "[$inst getName]/[[$iterm getMTerm] getName]"]} {
      $iterm disconnect
      $iterm connect $copy
      set moved 1
    }
  }
  return $moved
}

rename global_placement block_global_placement
proc global_placement {args} {
  set block [ord::get_db_block]
  set buffers {}
  set seen {}
  set nets [lmap inst [key_registers] {output_net $inst}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[string match BUF* $master]} {
        lappend buffers $inst
      }
      lappend nets [output_net $inst]
    }
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}[lmap inst $buffers {$inst getName}]
  if {[llength [$block getInsts]] != $before - [llength $buffers]} {
    error "remove_buffers took [expr {$before - [llength [$block getInsts]]}] cells, not [llength $buffers]"
  }
  puts "place: [llength $buffers] buffers taken out of the pass key broadcast"

  block_global_placement {*}$args

  set copies 0
  foreach register [key_registers] {
    set loads [key_loads [output_net $register]]
    if {[llength $loads] < 16} continue
    set groups {}
    foreach half [split_loads $loads] {
      lappend groups {*}[split_loads $half]
    }
    for {set index 1} {$index < 4} {incr index} {
      set group {}
      foreach {inst pin} [lindex $groups $index] {
        dict set group "[$inst getName]/$pin" 1
      }
      set suffix copy$index
      set copy [odb::dbInst_create $block [$register getMaster] "[$register getName]_$suffix"]
      foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {[$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
      }
      set copy_net [odb::dbNet_create $block "[[output_net $register] getName]_$suffix"]
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $copy_net
        }
      }
      if {![move_loads [output_net $register] $copy_net $group $suffix]} {
        error "no loads moved to [$copy getName]"
      }
      incr copies
    }
  }
  puts "place: $copies copies of [llength [key_registers]] pass key registers"
  block_global_placement {*}$args
}

source [file join [file dirname [info script]] place.tcl]
