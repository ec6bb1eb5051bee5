source flow/setup.tcl
source flow/report.tcl
load_checkpoint scan

set block [ord::get_db_block]

# port buffers
# Scan and handshake ports cross a lane or a column between the pin and their register, so every
# port gets a buffer strong enough to drive such a wire.
buffer_ports -inputs -outputs -buffer_cell BUFx6f_ASAP7_75t_L

# The scan enable reaches every flop of the top. Rebuffering it inside timing-driven placement
# stops with RSZ-2008 (wire step options empty), so it is left alone there, and the repair
# before legalization buffers it.
set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
set enable_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
puts "scan enable net [get_full_name $enable_net], [llength [get_pins -of_objects $enable_net]] pins"
set_dont_touch $enable_net

# handshakes in SLVT
# out_tready has about 300 ps to the result register's clock gate enables, and in_tready and
# out_tvalid each combine a valid with a reset copy on their way out, so the few gates on these
# paths take the fastest threshold voltage.
set ready_cells [concat [get_fanout -from [get_ports out_tready] -flat -only_cells] \
  [get_fanin -to [get_ports {in_tready out_tvalid}] -flat -only_cells]]
set swapped 0
foreach cell $ready_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || [string match SDF* $name] || ![regexp {_ASAP7_75t_(L|R)$} $name]} {
    continue
  }
  set fast [[ord::get_db] findMaster [regsub {_(L|R)$} $name _SL]]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
    incr swapped
  }
}
puts "handshake paths: $swapped cells in SLVT"

# result register on the east edge
# The result stream has about 300 ps inside the block, so each result flop is held beside the
# pins that it drives, and each skid flop beside the result flop that it feeds, while global
# placement runs. The merge's logic is then drawn towards them. Legalization frees them again.
proc center_y {bterms} {
  set sum 0.0
  foreach bterm $bterms {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [expr {$sum / [llength $bterms]}]
}

proc hold_at {inst x y} {
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  set width [[$inst getMaster] getWidth]
  set x [expr {int(($x - $width) / $site) * $site}]
  set y [expr {int($y / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

set core [$block getCoreArea]
set flop_width [ord::microns_to_dbu 2.0]
set result_edge [expr {[$core xMax] - [ord::microns_to_dbu 1.0]}]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}
set held {}
set result_flops [dict create]
foreach cell [get_fanin -to [get_ports {out_tdata* out_tkeep* out_tlast}] -flat -only_cells -startpoints_only] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set bterms {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[dict exists $ports $name]} {
      lappend bterms [dict get $ports $name]
    }
  }
  if {![llength $bterms]} {
    error "result flop [get_full_name $cell] reaches no result port"
  }
  set y [center_y $bterms]
  hold_at $inst $result_edge $y
  dict set result_flops [get_full_name $cell] $y
  lappend held $inst
}

set skid_edge [expr {$result_edge - $flop_width}]
foreach cell [get_cells u_merge.g_group*u_skid*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach sink [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -only_cells -endpoints_only] {
    set name [get_full_name $sink]
    if {[dict exists $result_flops $name]} {
      hold_at $inst $skid_edge [dict get $result_flops $name]
      lappend held $inst
      break
    }
  }
}
puts "result and skid flops held on the east edge: [llength $held]"

# ingress reset copy
# ingress_rst has about the same time from rst_n as it has to in_tready, so it is held halfway
# between the two pins, on the band's south edge above the south row. Left free, it was placed
# beside rst_n, 400 um from in_tready.
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set middle_x 0
foreach name {rst_n in_tready} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set middle_x [expr {$middle_x + ([$box xMin] + [$box xMax]) / 4}]
}
set ingress_copy [sta::sta_to_db_inst [get_cells ingress_rst*]]
hold_at $ingress_copy $middle_x [expr {$band_bottom + [ord::microns_to_dbu 1.0]}]
lappend held $ingress_copy

# timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
unset_dont_touch $enable_net

foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

report_stage gplace
write_checkpoint gplace
