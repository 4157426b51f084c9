source [file join [file dirname [info script]] libraries.tcl]

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set level $::env(LEVEL)
read_db $flow_dir/final.odb
set design [[ord::get_db_block] getName]

switch $view {
  lef {
    # The abstract obstructs every layer to M7 over the whole block and keeps only the grid's
    # shapes on M8 and the supply straps on M9, so that the integrator can route and land its
    # grid over the rest. The M8 shapes come from an unbloated abstract whose writer joins
    # shapes under 1.6 um apart, which makes each column of stack pads one bar.
    file mkdir $views_dir/work
    write_abstract_lef $views_dir/work/abstract_shapes.lef
    write_abstract_lef -bloat_occupied_layers $views_dir/work/abstract_bloated.lef

    proc lef_lines {path} {
      set source [open $path]
      set lines [split [read $source] \n]
      close $source
      return $lines
    }

    # OBS lines by layer
    proc obstructions {lines} {
      set start [lsearch -exact $lines "  OBS"]
      set end [lsearch -exact -start $start $lines "  END"]
      if {$start < 0 || $end < 0} {
        error "no obstructions in the abstract"
      }
      set layers {}
      foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
          dict set layers $layer {}
        } else {
          dict lappend layers $layer $line
        }
      }
      return [list $start $end $layers]
    }

    set shapes [lindex [obstructions [lef_lines $views_dir/work/abstract_shapes.lef]] 2]
    if {![dict exists $shapes M8] || ![dict exists $shapes M9]} {
      error "the unbloated abstract has no M8 or no M9 shapes"
    }
    # the macro and its GDS structure carry the level's name
    set renamed 0
    set bloated {}
    foreach line [lef_lines $views_dir/work/abstract_bloated.lef] {
      if {[regexp "^(MACRO|  FOREIGN|END) ${design}(\\M.*)\$" $line -> keyword rest]} {
        set line "$keyword $level$rest"
        incr renamed
      }
      lappend bloated $line
    }
    if {$renamed != 3} {
      error "the abstract names $design on $renamed lines, 3 expected"
    }
    lassign [obstructions $bloated] start end layers

    # every M9 shape lies on a supply strap
    set straps {}
    set net ""
    foreach line $bloated {
      if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} continue
      if {[regexp {^  END } $line]} {
        set net ""
      } elseif {$net ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
        lappend straps [list $x0 $y0 $x1 $y1]
      }
    }
    foreach rect [dict get $shapes M9] {
      regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $rect -> x0 y0 x1 y1
      set covered 0
      foreach strap $straps {
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
        if {$x0 >= $strap_x0 && $y0 >= $strap_y0 && $x1 <= $strap_x1 && $y1 <= $strap_y1} {
          set covered 1
        }
      }
      if {!$covered} {
        error "an M9 shape at ($x0 $y0) ($x1 $y1) lies off the supply straps"
      }
    }

    dict set layers M8 [dict get $shapes M8]
    dict unset layers M9

    # The monitor keep-out stays open on the layers that the block leaves free there (M1 to
    # M4), because the cluster's monitor is placed and wired inside it.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set opened 0
    foreach obstruction [$block getObstructions] {
      set keepout [$obstruction getBBox]
      set layer [[$keepout getTechLayer] getName]
      set rects [dict get $layers $layer]
      if {[llength $rects] != 1 || ![regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} [lindex $rects 0] -> x0 y0 x1 y1]} {
        error "the bloated abstract has no single $layer obstruction to open the keep-out in"
      }
      lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] \
        {expr {double($value) / $dbu}}] keep_x0 keep_y0 keep_x1 keep_y1
      set around {}
      foreach rect [list [list $x0 $y0 $x1 $keep_y0] [list $x0 $keep_y1 $x1 $y1] \
        [list $x0 $keep_y0 $keep_x0 $keep_y1] [list $keep_x1 $keep_y0 $x1 $keep_y1]] {
        lappend around [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
      dict set layers $layer $around
      incr opened
    }
    if {$opened != 4} {
      error "the keep-out is obstructed on $opened layers, 4 expected"
    }

    set target [open $views_dir/$level.lef w]
    puts $target [join [lrange $bloated 0 $start] \n]
    dict for {layer rects} $layers {
      puts $target "    LAYER $layer ;"
      puts $target [join $rects \n]
    }
    puts -nonewline $target [join [lrange $bloated $end end] \n]
    close $target
    puts "lef: keep-out open on M1 to M4, M8 obstruction of [llength [dict get $layers M8]] rectangles, none on M9"
  }

  netlist {
    set netlist $views_dir/$level.v
    write_verilog $netlist
    if {$level ne $design} {
      set source [open $netlist]
      set text [read $source]
      close $source
      if {![string match "module $design (*" $text]} {
        error "$netlist does not begin with the module $design"
      }
      set target [open $netlist w]
      puts -nonewline $target "module $level[string range $text [string length "module $design"] end]"
      close $target
    }
  }

  spef {
    # The kit has one set of extraction rules, so every corner gets the same extraction.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {SS TT FF} {
      set spef $views_dir/${level}_$corner.spef
      file delete $spef
      write_spef $spef
      if {![file exists $spef] || [file size $spef] == 0} {
        error "no parasitics written to $spef"
      }

      # design name in the header
      if {$level ne $design} {
        file rename -force $spef $spef.part
        set source [open $spef.part]
        set target [open $spef w]
        set renamed 0
        while {!$renamed && [gets $source line] >= 0} {
          if {$line eq "*DESIGN \"$design\""} {
            set line "*DESIGN \"$level\""
            set renamed 1
          }
          puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        file delete $spef.part
        if {!$renamed} {
          error "no design name $design in the header of $spef"
        }
      }
    }
  }

  lib {
    set corner $::env(VIEW_CORNER)

    # Liberty of the one corner. The kit holds two SIMPLE RVT FF files, so each group is
    # read from its dated release as the platform configuration names it.
    set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    source $platform/liberty_suppressions.tcl
    foreach vt $thresholds {
      dict for {group release} $releases {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
      }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib

    # write_timing_model adds the delay of the clock port's driving cell into every arc,
    # and the integrator's own driver takes its place, so the model is written from a copy
    # of the functional constraints without set_driving_cell
    set source [open $::env(FLOW_ROOT)/flow/constraints/func.sdc]
    set lines [split [read $source] \n]
    close $source
    file mkdir $views_dir/work
    set model_sdc $views_dir/work/func_model.sdc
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
    read_spef $views_dir/${level}_$corner.spef
    set lib $views_dir/${level}_$corner.lib
    write_timing_model -library_name ${level}_$corner -cell_name $level $lib

    # Each output table is measured on the parasitics, at loads from none to 92 fF beyond the
    # pin's own capacitance, because the model writer leaves out the wire resistance between
    # the driving cell and the pin and comes out early on a long output net. The derates that
    # the writer sets aside are left out here too.
    unset_timing_derate

    # The timer keeps a net's reduced parasitics, with the load they were first reduced
    # with, until the net's parasitics are read again. A copy of the SPEF with the nets that
    # reach an output pin and nothing else is read at each load.
    set source [open $views_dir/${level}_$corner.spef]
    set text [read $source]
    close $source
    set start [string first "\n*D_NET " $text]
    set outputs_spef $views_dir/work/${level}_${corner}_outputs.spef
    set target [open $outputs_spef w]
    puts -nonewline $target [string range $text 0 $start]
    set kept 0
    while {$start >= 0} {
      set next [string first "\n*D_NET " $text [expr {$start + 1}]]
      set net [string range $text [expr {$start + 1}] [expr {$next < 0 ? "end" : $next}]]
      if {[regexp {\n\*P \S+ O\s} $net]} {
        puts -nonewline $target $net
        incr kept
      }
      set start $next
    }
    close $target
    unset text
    if {$kept != [llength [all_outputs]]} {
      error "$kept output nets in the SPEF for [llength [all_outputs]] outputs"
    }

    set loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
    set clock_ports {}
    foreach clock [all_clocks] {
      dict set clock_ports [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
    }
    set measured {}
    foreach load $loads {
      set_load $load [all_outputs]
      read_spef $outputs_spef
      report_worst_slack -max -digits 1
      foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach edge {rise fall} {
          set latest {}
          set paths [$vertex path_iterator $edge max]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
              set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
              set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
              set key [list $name [dict get $clock_ports $clock] $clock_edge $edge]
              if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
                dict set latest $key $delay
              }
            }
          }
          $paths finish
          set slew [get_property $port slew_max_$edge]
          dict for {key delay} $latest {
            dict lappend measured $key [format %.5f [expr {$delay * 1e12}]] [format %.5f $slew]
          }
        }
      }
    }
    if {![dict size $measured]} {
      error "no output arc measured"
    }
    puts "lib: [dict size $measured] output arcs measured at [llength $loads] loads"

    # The model writer lists VDD and VSS as signal inputs, which the netlist does not have.
    # They are turned into pg_pins on a voltage map, as in the kit's cell libraries.
    set source [open $lib]
    set text [read $source]
    close $source
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text line voltage]} {
      error "no nom_voltage in $lib"
    }
    set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"] $text]
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set pin_pattern "\n\\s*pin\\(\"$supply\"\\) \\{\[^\{\}\]*\\}"
      set pg_pin "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
      if {![regsub $pin_pattern $text $pg_pin text]} {
        error "no pin $supply in $lib"
      }
    }

    # measured output tables
    set lines {}
    set replaced {}
    set unmeasured {}
    set pin ""
    set table 0
    foreach line [split $text \n] {
      if {[regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
        set capacitance 0
      } elseif {[regexp {^      capacitance : ([-0-9.eE+]+);$} $line -> capacitance]} {
      } elseif {[regexp {^      timing\(\) \{$} $line]} {
        set related ""
        set clock_edge ""
        set table 0
      } elseif {[regexp {^        related_pin : "(\S+)";$} $line -> related]} {
      } elseif {[regexp {^        timing_type : (ris|fall)ing_edge;$} $line -> clock_edge]} {
        set clock_edge [string map {ris rise} $clock_edge]
      } elseif {[regexp {^        (\w+)\(\S+\) \{$} $line -> group]} {
        set table [regexp {^(cell_(rise|fall)|(rise|fall)_transition)$} $group -> - cell_edge slew_edge]
        if {$table} {
          set column [expr {$cell_edge ne "" ? "delay" : "slew"}]
          set key [list $pin $related $clock_edge [expr {$cell_edge ne "" ? $cell_edge : $slew_edge}]]
          set table [expr {$clock_edge ne "" && [dict exists $measured $key]}]
          if {$clock_edge ne "" && !$table} {
            lappend unmeasured $key
          }
        }
      } elseif {$table && [regexp {^          index_1\(} $line]} {
        set line "          index_1(\"[join [lmap load $loads {format %.5f [expr {$capacitance + $load}]}] {, }]\");"
      } elseif {$table && [regexp {^          values\(} $line]} {
        set line "          values(\"[join [lmap {delay slew} [dict get $measured $key] {set $column}] ,]\");"
        dict lappend replaced $key $column
      }
      lappend lines $line
    }
    if {[llength $unmeasured]} {
      error "output tables without a measurement in $lib: [lrange $unmeasured 0 9]"
    }
    dict for {key values} $measured {
      if {![dict exists $replaced $key] || [lsort [dict get $replaced $key]] ne {delay slew}} {
        error "output arc $key of the measured timing has no table pair in $lib"
      }
    }
    set target [open $lib w]
    puts -nonewline $target [join $lines \n]
    close $target
  }

  default {
    error "unknown view $view"
  }
}
