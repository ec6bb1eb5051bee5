source flow/setup.tcl
source flow/report.tcl

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_verilog $out/synth.v
link_design $design
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]

# lanes by row
# NORTH_ROW and SOUTH_ROW name the lanes from west to east. The lane has its ports on its south
# edge, so the north row stands R0 and the south row MX, and both face the band.
proc find_lane {pattern} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "lane pattern $pattern matches [llength $matches] blocks"
  }
  return [lindex $matches 0]
}

set north {}
foreach pattern $::env(NORTH_ROW) {
  lappend north [find_lane $pattern]
}
set south {}
foreach pattern $::env(SOUTH_ROW) {
  lappend south [find_lane $pattern]
}
if {[llength $north] != [llength $south]} {
  error "the rows hold [llength $north] and [llength $south] lanes"
}
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr lane_count
  }
}
if {$lane_count != [llength $north] + [llength $south]} {
  error "the rows place [expr {[llength $north] + [llength $south]}] of $lane_count blocks"
}

# outline
# The die is the two columns beside the lane rows, and the band between the rows. Widths are
# rounded to the site and heights to two rows, and the channels down to the site, so they stay
# within their limit.
set site 0.054
set row 0.27
set lane_master [[lindex $north 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set columns [llength $north]
set channel [expr {floor($::env(LANE_CHANNEL) / $site + 1e-6) * $site}]
set west [expr {ceil($::env(WEST_COLUMN) / $site - 1e-6) * $site}]
set east [expr {ceil($::env(EAST_COLUMN) / $site - 1e-6) * $site}]
set band [expr {ceil($::env(BAND_HEIGHT) / (2 * $row) - 1e-6) * 2 * $row}]
set margin $::env(CORE_MARGIN)

set core_width [expr {$west + $columns * $lane_width + ($columns - 1) * $channel + $east}]
set core_height [expr {2 * $lane_height + $band}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, channels %.3f um, band %.3f um" $die_width $die_height $channel $band]

# constant drivers
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_$flop_vt/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_$flop_vt/H]

# lane rows
# The rows stand flush with the core's north and south edges.
set core_left [expr {$margin + $west}]
set north_y [expr {$margin + $lane_height + $band}]
set south_y $margin
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [expr {$core_left + $column * ($lane_width + $channel)}]
}
foreach inst $north x $column_x {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  $inst setPlacementStatus FIRM
}
foreach inst $south x $column_x {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  $inst setPlacementStatus FIRM
}

# channels
# The channels between neighbouring lanes carry wires only, so each is a hard placement blockage.
foreach y [list $south_y $north_y] {
  foreach x [lrange $column_x 1 end] {
    set left [ord::microns_to_dbu [expr {$x - $channel}]]
    set right [ord::microns_to_dbu $x]
    set bottom [ord::microns_to_dbu $y]
    set top [ord::microns_to_dbu [expr {$y + $lane_height}]]
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}

# taps
# Rows are cut around the lanes, and across the whole channel, so no tap stands there either.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$flop_vt -endcap_master TAPCELL_ASAP7_75t_$flop_vt \
  -halo_width_x [expr {$channel / 2.0}] -halo_width_y $halo

# pins
# Each group of ports is spread evenly over its stretch of an edge, sorted by name, with
# neighbouring pins on alternate layers and on their tracks.
proc place_ports {patterns edge from to layers} {
  set names {}
  foreach pattern $patterns {
    set matches [get_ports $pattern]
    if {![llength $matches]} {
      error "port pattern $pattern matches nothing"
    }
    foreach port $matches {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -dictionary -unique $names]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[$::db getTech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set position [expr {round(($position - $origin) / $pitch) * $pitch + $origin}]
    switch $edge {
      west {
        set location [list 0 $position]
        set size [list 0.4 $width]
      }
      east {
        set location [list $::die_width $position]
        set size [list 0.4 $width]
      }
      south {
        set location [list $position 0]
        set size [list $width 0.4]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
  return [llength $names]
}

set placed 0
set side_layers $::env(SIDE_PORT_LAYERS)
set south_layers $::env(SOUTH_PORT_LAYERS)
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]

# ingress on the west edge, results on the east edge
# in_tready and out_tvalid each come from a copy of the reset register, whose input comes from
# rst_n in the middle of the south edge, so they leave at the south end of their edges.
proc names_except {pattern excluded} {
  set names {}
  foreach port [get_ports $pattern] {
    if {[get_full_name $port] ni $excluded} {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set handshake_top [expr {$core_bottom + 1.0}]
incr placed [place_ports {in_tready} west $core_bottom $handshake_top $side_layers]
incr placed [place_ports [names_except in_* in_tready] west $handshake_top $core_top $side_layers]
incr placed [place_ports {out_tvalid} east $core_bottom $handshake_top $side_layers]
incr placed [place_ports [names_except out_* {out_tvalid out_tready}] east $handshake_top $core_top \
  $side_layers]

# out_tready has about 300 ps to reach the result register's clock gates, which stand along the
# whole east edge, so it enters halfway up, between two result pins.
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
incr placed [place_ports {out_tready} east [expr {$middle_y - 0.2}] [expr {$middle_y + 0.2}] \
  [lrange $side_layers end end]]

# ring under the west column, the top's own chains under the east column
incr placed [place_ports {ring_*} south $margin $core_left $south_layers]
set top_chains {}
for {set bit [expr {2 * $columns * 4}]} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set east_x [expr {[lindex $column_x end] + $lane_width}]
incr placed [place_ports $top_chains south $east_x $core_right $south_layers]

# Each column's two lanes take their chains on the south edge under that column, clear of the
# middle channel.
set middle [expr {$columns / 2}]
foreach north_inst $north south_inst $south x $column_x {
  set chains {}
  foreach inst [list $north_inst $south_inst] {
    set number [string trimleft [regsub {.*lane} [$inst getName] ""] 0]
    if {$number eq ""} {
      set number 0
    }
    for {set bit [expr {4 * $number}]} {$bit < 4 * $number + 4} {incr bit} {
      lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  incr placed [place_ports $chains south [expr {$x + 4.0}] [expr {$x + $lane_width - 4.0}] $south_layers]
}

# Clock, reset and scan enable enter in the middle channel of the south row.
set channel_right [lindex $column_x $middle]
set channel_left [expr {$channel_right - $channel}]
incr placed [place_ports {clk rst_n scan_en} south $channel_left $channel_right $south_layers]

if {$placed != [llength [get_ports *]]} {
  error "pins placed for $placed of [llength [get_ports *]] ports"
}

report_stage floorplan
write_checkpoint floorplan
