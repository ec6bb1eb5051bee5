# One pass of the held-route ECO (flow/eco_held.sh): the edits on a routed top database.
#
# The earlier rounds (flow/eco_top.tcl) route every signal net again, so each round moves nets
# that it did not touch. This pass changes only the nets that break a limit on the extracted
# wires of its source database, and leaves every other net's wires as they are: the nets that it
# changes lose their wires here, and flow/eco_route.py routes them alone, with the others held.
#
# A pass reads ECO_SOURCE (a routed checkpoint), extracts its wires, and then:
# - resizes the cells listed in ECO_FLAT_SIZES for paths that only flat timing sees;
# - repairs slew and capacitance on the nets of the pins over their limit, with every other net
#   dont_touch; the new buffers are placed, the existing cells stay where they are;
# - puts delay buffers at each register input whose hold slack is under ECO_HOLD_MARGIN (0 ps) and
#   at each lane input under ECO_LANE_HOLD_MARGIN (20 ps), as long as its setup slack keeps 20 ps;
#   registers that the source left at a small positive slack keep their nets and routes;
# - on each path whose setup slack is under ECO_SETUP_MARGIN (5 ps), takes out the delay buffers
#   that an earlier pass of the round put there where the hold margin allows, and then resizes
#   the path's cells (repair_timing with every other net dont_touch and no new buffers);
# - routes the nets listed in ECO_FLAT_LAYERS again on their layer range, where they are not;
# - reports the setup misses that are left.
# It writes ECO_PASS_edit.odb and .def, ECO_PASS.changed (the nets to route) and ECO_PASS.layers
# (those of them to route on a layer range). A pass that finds
# nothing to change writes ECO_PASS.changed empty.
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_source [setting ECO_SOURCE eco4]
set eco_pass [setting ECO_PASS eco5_1]
set slew_margin [setting ECO_SLEW_MARGIN 20]
set hold_margin [setting ECO_HOLD_MARGIN 0]
set lane_hold_margin [setting ECO_LANE_HOLD_MARGIN 20]
set setup_margin [setting ECO_SETUP_MARGIN 5]
puts "$eco_pass: from $eco_source, slew and capacitance margin $slew_margin %, setup margin $setup_margin ps, hold margin $hold_margin ps (lane inputs $lane_hold_margin ps)"
load_checkpoint $eco_source

# extracted wires, read before and again after the constraints
# Extraction rewrites the database's wires and drops the router's patches, so it runs in a session
# of its own (ECO_STEP=extract), and the edits in another that reads its SPEF: the first try of
# this pass extracted in the edit session, and its edited DEF kept 1,002 of eco4's 117,551 patches.
set spef $out/${eco_pass}_$eco_source.spef
if {[setting ECO_STEP edit] eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
if {![file exists $spef]} {
  error "eco_edges: no extracted wires in $spef"
}

# As in the flow's other stages, scan enable and the scan enable pins stay free, so that their
# nets are timed for slew; its setup paths have 10 ns in shift and none in functional mode.
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins */SE]
  set_false_path -setup -from [get_ports scan_en]
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

proc report_timing_summary {label} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }
}

# The pins over a slew or capacitance limit at either corner, read from report_check_types. A line
# that ends in (VIOLATED) and does not start with a pin of the design stops the stage.
proc electrical_violators {label} {
  set pins [dict create]
  foreach corner {ss ff} {
    set file $::out/reports/${::eco_pass}_electrical_${label}_$corner.txt
    report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
      if {![string match {*(VIOLATED)*} $line]} {
        continue
      }
      set name [lindex $line 0]
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [get_ports -quiet $name]
      }
      if {![llength $pin]} {
        error "eco_edges: can't read the pin on this line of $file: $line"
      }
      dict set pins [get_full_name $pin] $pin
    }
  }
  puts "$label: [dict size $pins] pins over a slew or capacitance limit"
  return $pins
}

report_timing_summary "$eco_pass start"
set violators [electrical_violators start]

# Net signatures: the pins of each net with their cells' masters and places. A net whose
# signature changes in this pass loses its wires and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
remove_fillers
set signatures_before [net_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

# flat timing
# Cells resized for a path that only flat timing sees (ECO_FLAT_SIZES, lines of instance and
# master, resolved on the round's source by flow/eco_anchors.tcl from flow/eco5_flat_sizes.txt):
# the lanes' views take their setup checks as scalars at an ideal edge, so the delay that a slow
# edge adds inside a lane is not in the top's own timing. A listed instance that is missing, or
# a line that does not parse, stops the stage; a cell that already has its master is left alone.
set flat_sizes [setting ECO_FLAT_SIZES ""]
if {$flat_sizes ne ""} {
  set channel [open $flat_sizes]
  set flat_lines [split [read $channel] \n]
  close $channel
  foreach line $flat_lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "eco_edges: $flat_sizes: not an instance and a master: $line"
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_edges: $flat_sizes: no instance $name"
    }
    set before [[$inst getMaster] getName]
    if {$before eq $master} {
      continue
    }
    # one lib cell of the name: the corners' libraries each hold one
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
      error "eco_edges: $flat_sizes: no cell $master in the libraries"
    }
    replace_cell [get_cells $name] $lib_cell
    puts "$eco_pass: flat timing: $name $before -> [[$inst getMaster] getName]"
  }
}

# Nets routed on the upper layers for paths that flat timing misses (ECO_FLAT_LAYERS, lines of
# driver instance and layer range, resolved on the round's source by flow/eco_anchors.tcl from
# flow/eco5_flat_layers.txt): a long wire on M3 has about twice the resistance of one on M5
# and three times that of one on M7. A listed net whose wire has a shape longer than 5 um below its
# range (or no wire) loses its wire here and is routed again, its global routes lifted to the range
# (flow/eco_route.py route); a net already in its range is left alone. A listed instance that is
# missing or drives no net, or a line that does not parse, stops the stage.
proc longest_below {net low} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set names {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  set bottom [lsearch -exact $names $low]
  set longest 0
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      if {[lsearch -exact $names [[$shape getTechLayer] getName]] < $bottom} {
        set longest [expr {max($longest, [$shape getDX], [$shape getDY])}]
      }
    }
  }
  return $longest
}
set flat_layers [setting ECO_FLAT_LAYERS ""]
set lifted [dict create]
# each listed driver's layer range, also for a net of its that a later step of the pass changes
set listed_ranges [dict create]
if {$flat_layers ne ""} {
  set channel [open $flat_layers]
  set flat_lines [split [read $channel] \n]
  close $channel
  set tech [[ord::get_db] getTech]
  foreach line $flat_lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![regexp {^(M[0-9]+)-(M[0-9]+)$} [lindex $line 1] -> low high]} {
      error "eco_edges: $flat_layers: not an instance and a layer range: $line"
    }
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_edges: $flat_layers: no instance $name"
    }
    if {[$tech findLayer $low] eq "NULL" || [$tech findLayer $high] eq "NULL"} {
      error "eco_edges: $flat_layers: no layer range [lindex $line 1]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    if {[llength $nets] != 1} {
      error "eco_edges: $flat_layers: $name drives [llength $nets] nets"
    }
    set net [lindex $nets 0]
    dict set listed_ranges $name [lindex $line 1]
    set longest [longest_below $net $low]
    if {$longest >= 0 && $longest <= 5000} {
      puts "$eco_pass: flat timing: [$net getName] (from $name) has no wire over 5 um below $low"
      continue
    }
    if {$longest >= 0} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set lifted [$net getName] [lindex $line 1]
    puts [format "%s: flat timing: %s (from %s) routed again on %s, its longest wire below %s %.1f um" \
      $eco_pass [$net getName] $name [lindex $line 1] $low [expr {$longest / 1000.0}]]
  }
}

# slew and capacitance
# The nets of the pins over a limit are repaired, and no other: every other net is dont_touch.
# repair_design places its buffers along a Steiner tree estimated with the platform's wire
# resistance and capacitance; the nets that it makes have no extracted wires (EST-0027), so the
# next pass judges them on their own routes.
set targets [dict create]
foreach {name pin} $violators {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    error "eco_edges: pin $name is on no net"
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "  $name: on clock net [get_full_name $net], left to the clock rounds"
    continue
  }
  dict set targets [get_full_name $net] $net
}
puts "$eco_pass: [dict size $targets] nets to repair"
foreach {name net} $targets {
  puts "  $name"
}
if {[dict size $targets]} {
  set_dont_touch [get_nets *]
  foreach {name net} $targets {
    unset_dont_touch $net
  }
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  unset_dont_touch [get_nets *]
}

# delay buffers
# A delay buffer stands at its load's pin (a lane's pin, not its origin).
set delay_buffer BUFx4_ASAP7_75t_$flop_vt
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc insert_delay {load name} {
  set block [ord::get_db_block]
  if {[[[$load getInst] getMaster] isBlock]} {
    lassign [pin_center $load] x y
  } else {
    lassign [[$load getInst] getLocation] x y
  }
  set source [$load getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$source getSigType]
  $load disconnect
  $load connect $net
  set added [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_buffer] $name]
  $added setLocation $x $y
  $added setPlacementStatus PLACED
  [$added findITerm A] connect $source
  [$added findITerm Y] connect $net
  return $added
}

proc remove_delay {added load} {
  set source [[$added findITerm A] getNet]
  set net [[$added findITerm Y] getNet]
  $load disconnect
  $load connect $source
  [$added findITerm A] disconnect
  [$added findITerm Y] disconnect
  odb::dbInst_destroy $added
  odb::dbNet_destroy $net
}

proc delay_hold {pin margin name} {
  set load [sta::sta_to_db_pin $pin]
  set count 0
  while {[get_property $pin slack_min] < $margin && $count < 12} {
    set added [insert_delay $load ${name}$count]
    if {[get_property $pin slack_max] < 20} {
      remove_delay $added $load
      break
    }
    incr count
  }
  return $count
}

# setup
# The paths whose setup slack is under the margin, each as its endpoint's hold margin, the names of
# the round's delay buffers on it and its nets, all read from the path ends before any slack is
# queried (see the hold step below).
proc hold_margin_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    return $::lane_hold_margin
  }
  return $::hold_margin
}

proc setup_paths {margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max $margin] {
    set buffers {}
    set nets {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        if {[regexp {_eco5_[0-9]+_hold[0-9]+$} $name]} {
          lappend buffers $name
        }
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [set db_net [sta::sta_to_db_net $net]] ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
        lappend nets $net
      }
    }
    lappend ends [list [get_property $end endpoint] $buffers $nets]
  }
  set paths {}
  foreach end $ends {
    lassign $end pin buffers nets
    lappend paths [list [hold_margin_of $pin] $buffers $nets]
  }
  return $paths
}

# A delay buffer that a pass of this round put ahead of a load comes out while the path keeps its
# endpoint's hold margin. In top-15's first run of the round, pass 1 put one ahead of
# u_lane0/scan_in[2] on its hold slack without wires (7.3 ps at FF); routed, the path held 169 ps
# of hold at FF and missed setup at SS by 55.3 ps.
set paths [setup_paths $setup_margin]
set removed 0
foreach path $paths {
  lassign $path margin buffers
  foreach name $buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend loads $load
      }
    }
    set load_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    if {[llength $loads] != 1 || [llength $load_pin] != 1} {
      error "eco_edges: $name drives [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    remove_delay $inst $load
    if {[get_property $load_pin slack_min] < $margin} {
      # Hold needs it: put it back where it stood, so that its nets keep their pins and wires.
      # Put at its load's place instead, a buffer kept in top-20's fifth round overlapped the clock
      # gate it fed, and the legalizer, which moves only new and resized cells, left it there.
      set kept [insert_delay $load $name]
      $kept setOrient $orient
      $kept setLocation {*}$location
      puts [format "  %s: kept, hold %.1f ps without it" $name [get_property $load_pin slack_min]]
    } else {
      incr removed
      puts [format "  %s: taken out, setup %.1f ps, hold %.1f ps" $name \
        [get_property $load_pin slack_max] [get_property $load_pin slack_min]]
    }
  }
}
puts "$eco_pass: [llength $paths] paths under the setup margin, $removed delay buffers of the round taken out"

# Resizing on the paths that still miss; no buffers, since the nets that buffering makes would be
# judged without wires.
set paths [setup_paths $setup_margin]
if {[llength $paths]} {
  set path_nets [dict create]
  foreach path $paths {
    foreach net [lindex $path 2] {
      dict set path_nets [get_full_name $net] $net
    }
  }
  set_dont_touch [get_nets *]
  foreach {name net} $path_nets {
    unset_dont_touch $net
  }
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -verbose
  unset_dont_touch [get_nets *]
  puts "$eco_pass: [llength $paths] paths still under the setup margin, resized over [dict size $path_nets] nets"
}

# hold
# A pin whose hold slack is under the margin (lane inputs under their own margin) gets delay
# buffers in front of it, one at a time, while its setup slack keeps 20 ps.
# The endpoints are taken from the path ends first: a pin's slack queried between two path ends
# invalidates the rest (a crash in getProperty on the first run of this pass).
set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $lane_hold_margin] {
  lappend ends [get_property $end endpoint]
}
# A pin on a net that this pass made or repaired waits for the next pass, which judges it on its
# route: without wires its hold reads short (first run of the round: u_lane0/scan_in[3] -18.4 ps).
set hold_pins {}
set deferred 0
foreach pin $ends {
  if {[get_property $pin is_port]} {
    continue
  }
  set margin [hold_margin_of $pin]
  if {[get_property $pin slack_min] >= $margin} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {![dict exists $signatures_before [[sta::sta_to_db_net $net] getName]]
      || [dict exists $targets [get_full_name $net]]} {
    incr deferred
    continue
  }
  lappend hold_pins $pin $margin
}
set delayed 0
foreach {pin margin} $hold_pins {
  set before [get_property $pin slack_min]
  set name [string map {/ _ . _ [ _ ] _ \$ _} [get_full_name $pin]]_${eco_pass}_hold
  set count [delay_hold $pin $margin $name]
  incr delayed $count
  puts [format "  %s: hold %.1f ps, %.1f ps with %d buffers" [get_full_name $pin] $before [get_property $pin slack_min] $count]
}
puts "$eco_pass: [expr {[llength $hold_pins] / 2}] pins under the hold margin, $delayed delay buffers; $deferred pins on new or repaired nets left to the next pass"

# the setup misses left
set misses {}
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max 0] {
  lappend misses [format "  setup miss: %s to %s, %.1f ps" [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
foreach miss $misses {
  puts $miss
}
report_timing_summary "$eco_pass edited"

# legal placement: only the new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    $inst setPlacementStatus [lindex [dict get $placed_before $name] 1]
  }
}
check_placement -verbose

# The nets whose pins changed or moved lose their wires; the rest keep theirs.
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend changed $name
    }
  }
}
# The new, resized and moved cells, whose pins the router must reach past the held wires.
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [lrange [dict get $placed_before $name] 0 0] ne [list [[$inst getMaster] getName]]
      || [lindex [dict get $placed_before $name] 2] ne [$inst getLocation]} {
    lappend cells $name
  }
}
# A listed driver's net that this pass changed (a delay buffer at its load, a repair) is routed
# again, and on its range too: in top-20's fifth round, pass 2 put two delay buffers ahead of the
# skid control gate's enable, and its driver's net, lifted in pass 1, went back to 125.5 um on M2
# and M3 (setup -23.1 ps at SS at pass 3's start).
dict for {driver range} $listed_ranges {
  set inst [$block findInst $driver]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set name [[$iterm getNet] getName]
      if {$name in $changed && ![dict exists $lifted $name]} {
        dict set lifted $name $range
        puts "$eco_pass: flat timing: $name (from $driver) changed in this pass, routed on $range"
      }
    }
  }
}
# the nets lifted to a layer range, which keep their pins
dict for {name range} $lifted {
  if {$name ni $changed} {
    lappend changed $name
  }
}
set channel [open $out/$eco_pass.layers w]
dict for {name range} $lifted {
  puts $channel "$name $range"
}
close $channel
set channel [open $out/$eco_pass.cells w]
foreach name $cells {
  puts $channel $name
}
close $channel
puts "$eco_pass: [llength $cells] cells new, resized or moved"
set channel [open $out/$eco_pass.changed w]
foreach name $changed {
  puts $channel $name
}
close $channel
puts "$eco_pass: [llength $changed] nets changed or new"
set after [electrical_violators edited]
write_db $out/${eco_pass}_edit.odb
write_def $out/${eco_pass}_edit.def
