source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]

# M9 straps come in VDD and VSS pairs, 1.6 um wide with centres 5 um apart. The pair
# pitch is a sixteenth of the core width from the centre, so one pair lies over the
# middle of every SRAM pin channel (a quarter of the core width off centre) and at
# least one pair over every SRAM.
set m9_width 1.6
set m9_spacing [expr {5.0 - $m9_width}]
set m9_pitch [expr {$core_width / 16.0}]
set m9_offset [expr {fmod($core_width / 2.0 - $m9_width - $m9_spacing / 2.0, $m9_pitch)}]

# M8 runs parallel to the rails, and a stack from a rail to M9 can't pass an M8 strap of
# either net because of the wide-metal spacing to its pad, so the grid has no M8. Straps
# over the SRAMs alone were trimmed by pdngen as unconnected.
puts [format "pdn: M9 pairs every %.3f um from %.3f um" $m9_pitch $m9_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
# One cut column per stack: full-width stacks under the straps over the pin channels
# walled off M3 to M8 beside the SRAM pins, and detailed routing found no path to them.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# SRAM supply pins on M4 reach the M9 straps above them by via stacks, one cut column wide
# like the core's. Full-width stacks left M7 pads 1.6 um wide (M7.W.2, at most 640 nm) and
# V6 cuts 34 nm apart (V6.S.1-2-3, at least 45 nm) in run 08's sign-off DRC.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1

pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

# the platform gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every supply pin on its net, and each net one connected grid
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins off their net, first [lrange $open 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/pdn_$net.rpt
}

write_db $flow_dir/pdn.odb
