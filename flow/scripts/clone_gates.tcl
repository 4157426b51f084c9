# Each stage clock gate drives hundreds of registers, so the tree builder put it near the
# root, where its clock arrived 150 ps before the registers that launch its enable. Every
# gate is split into clones of at most gate_loads registers each, placed among them, so
# that the clones are leaves of the tree and see about the registers' own arrival.
set gate_loads 16
set clone_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]

# loads split by recursive bisection across the longer side
proc split_loads {loads parts} {
  if {$parts == 1} {
    return [list $loads]
  }
  set first_parts [expr {$parts / 2}]
  set first_count [expr {[llength $loads] * $first_parts / $parts}]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  return [concat [split_loads [lrange $sorted 0 [expr {$first_count - 1}]] $first_parts] \
    [split_loads [lrange $sorted $first_count end] [expr {$parts - $first_parts}]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set groups [split_loads [lsort -command {apply {{a b} {string compare \
    [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]}}} $loads] \
    [expr {max(1, ([llength $loads] + $gate_loads - 1) / $gate_loads)}]]
  set index 0
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$index == 0} {
      $gate swapMaster $clone_master
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    } else {
      set name [$gate getName]_clone_$index
      set clone [odb::dbInst_create $block $clone_master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
  puts "clone_gates: [$gate getName] [llength $loads] registers on [llength $groups] gates"
}
puts "clone_gates: [llength $gates] clock gates, $clones clones added"
