source flow/setup.tcl
source flow/report.tcl

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $out/synth.v
link_design $design
read_sdc $::env(SDC_FUNC)

# area of the netlist as it will be placed
# Each DFFHQN becomes the SDFH of its size, so scan adds their difference exactly.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> size suffix]} {
    set scan_master [$db findMaster SDFH${size}_$suffix]
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$scan_master getWidth]] \
      * [ord::dbu_to_microns [$scan_master getHeight]] - $area}]
  }
}
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $::env(REPAIR_ALLOWANCE)) + $macro_area}]

# outline
# The die is ASPECT times as wide as it is high, and the core inside the margin holds the placed
# area at the target utilization. The height is rounded up to two rows.
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT)
set core_target [expr {$placed_area / $::env(UTILIZATION)}]
if {$::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) die_width die_height
} else {
  set a $aspect
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set die_height [expr {ceil($die_height / 0.54) * 0.54}]
  set die_width [expr {$aspect * $die_height}]
}
set core_box [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set channel [open $out/reports/outline.txt w]
puts $channel [format "cells %.1f um2, scan %.1f um2, repair allowance %.0f%%, SRAMs %.1f um2" \
  $cell_area $scan_area [expr {100.0 * $::env(REPAIR_ALLOWANCE)}] $macro_area]
puts $channel [format "placed estimate %.1f um2, core needed at %.0f%%: %.1f um2" \
  $placed_area [expr {100.0 * $::env(UTILIZATION)}] $core_target]
puts $channel [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" $die_width $die_height {*}$core_box]
close $channel
puts [format "outline %.3f x %.3f um for %.1f um2 placed" $die_width $die_height $placed_area]

# constant drivers
# Synthesis leaves one tie cell for every constant, so each load gets its own.
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_$flop_vt/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_$flop_vt/H]

# SRAM row
# The SRAMs stand upright along the north edge of the core, tops flush with it. MACRO_ROW lists them
# west to east with the gap east of each. SPREAD takes whatever width the fixed gaps leave.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACRO_MASTERS)} {
    lappend macros $inst
  }
}
set row {}
set used 0.0
foreach {pattern orient gap} $::env(MACRO_ROW) {
  set matches {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "MACRO_ROW pattern $pattern matches [llength $matches] SRAMs"
  }
  set inst [lindex $matches 0]
  lappend row $inst $orient $gap
  set used [expr {$used + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  if {$gap ne "SPREAD"} {
    set used [expr {$used + $gap}]
  }
}
if {[llength $row] / 3 != [llength $macros]} {
  error "MACRO_ROW places [expr {[llength $row] / 3}] of [llength $macros] SRAMs"
}
set spread [expr {$core_right - $core_left - $used}]
if {$spread < 0} {
  error "SRAM row is [format %.2f [expr {-$spread}]] um wider than the core"
}

set x $core_left
foreach {inst orient gap} $row {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {floor(($x - $core_left) / 0.054 + 1e-6) * 0.054 + $core_left}]
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
  if {$gap eq "SPREAD"} {
    set gap $spread
  }
  set x [expr {$x + $width + $gap}]
}

# taps, with rows cut around the SRAMs
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$flop_vt -endcap_master TAPCELL_ASAP7_75t_$flop_vt \
  -halo_width_x $halo -halo_width_y $halo

# ports
# Every port is on the south edge, in the groups of PORT_GROUPS from west to east, with two
# empty slots between groups. Neighbouring pins alternate between the port layers.
set pins {}
set slots 0
foreach pattern $::env(PORT_GROUPS) {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  set names [lsort -dictionary $names]
  if {![llength $names]} {
    error "port pattern $pattern matches nothing"
  }
  set group [lindex [split $pattern "_*"] 0]
  if {[info exists last_group] && $group ne $last_group} {
    incr slots 2
  }
  set last_group $group
  foreach name $names {
    lappend pins $name $slots
    incr slots
  }
}
if {[llength $pins] / 2 != [llength [get_ports *]]} {
  error "PORT_GROUPS places [expr {[llength $pins] / 2}] of [llength [get_ports *]] ports"
}

set edge_start [expr {$core_left + 2.0}]
set pitch [expr {($core_right - $core_left - 4.0) / ($slots - 1)}]
set layers $::env(PORT_LAYERS)
foreach layer $layers {
  set tech_layer [[$db getTech] findLayer $layer]
  set tracks [[$block findTrackGrid $tech_layer] getGridX]
  set track_origin($layer) [ord::dbu_to_microns [lindex $tracks 0]]
  set track_pitch($layer) [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set pin_width($layer) [ord::dbu_to_microns [$tech_layer getWidth]]
}
set index 0
foreach {name slot} $pins {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set x [expr {$edge_start + $slot * $pitch}]
  set x [expr {round(($x - $track_origin($layer)) / $track_pitch($layer)) * $track_pitch($layer) \
    + $track_origin($layer)}]
  set width $pin_width($layer)
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.4] \
    -force_to_die_boundary -placed_status
  incr index
}

report_stage floorplan
write_checkpoint floorplan
