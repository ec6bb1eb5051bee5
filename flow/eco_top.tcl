source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1

# rounds
# The stage runs in rounds. The first mends the routed database; the next starts from the one
# before, measures what its second detailed route moved, and repairs again with margins on slew,
# setup and hold, so that the wires of its own route keep within the limits. A round's buffers
# carry its name. The first round runs with no margins.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_source [setting ECO_SOURCE route]
set eco_stage [setting ECO_STAGE eco]
set tag [expr {$eco_stage eq "eco" ? "" : "_$eco_stage"}]
set slew_margin [setting ECO_SLEW_MARGIN 0]
set setup_margin [setting ECO_SETUP_MARGIN 0]
set hold_margin [setting ECO_HOLD_MARGIN 5]
set lane_hold_margin [setting ECO_LANE_HOLD_MARGIN 5]
set setup_iterations [setting ECO_SETUP_ITERATIONS 200]
set gate_slack [setting ECO_GATE_SLACK 10]
set signal_layers [setting ECO_SIGNAL_LAYERS ""]
set port_chains [setting ECO_PORT_CHAINS 0]
set lane_hold_below [setting ECO_LANE_HOLD_BELOW 0]
set gate_late [setting ECO_GATE_LATE ""]
set design_margins [expr {$slew_margin > 0 ? [list -slew_margin $slew_margin -cap_margin $slew_margin] : {}}]
puts "$eco_stage: from $eco_source, port chains $port_chains, lane input hold below $lane_hold_below ps taken, signal layers [expr {$signal_layers eq "" ? "as routed" : $signal_layers}], slew margin $slew_margin %, setup margin $setup_margin ps, hold margin $hold_margin ps (lane inputs $lane_hold_margin ps), $setup_iterations setup iterations, gate enables $gate_slack ps, [expr {$gate_late eq "" ? "every gate's registers at most 30 ps after the mean" : "registers on port paths behind them at most $gate_late ps after the mean"}]"
load_checkpoint $eco_source

# extracted wires
# The tree was balanced on wires estimated from the placement. Routed, the long branch and trunk
# nets came out faster than estimated: in top-10 the lanes of the east columns (2 to 5) reached
# their clock 70 ps before the others and the clock gates 125 ps before the registers' mean, where
# the tree step had put all lanes at one arrival and the gates 60 ps before the mean. This stage
# measures the routed tree and delays what came early, then repairs on the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/${eco_stage}_$eco_source.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FUNC)
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}

# Scan enable stays free, as in the flow's other stages, and its pins too, so that repair sees the
# slew on its nets. Its setup paths have 10 ns in shift and none in functional mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins */SE]
set_false_path -setup -from [get_ports scan_en]

proc report_timing_summary {label} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }
}

proc report_electrical {label} {
  set file $::out/reports/${::eco_stage}_electrical_$label.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  puts "$label: [regexp -all -line {\(VIOLATED\)} $text] slew, capacitance or fanout violations"
}

report_timing_summary "$eco_stage start"
report_electrical start

# Net signatures: the pins of each net with their cells' masters and places. A net whose
# signature changes in this stage loses its wires and is routed again.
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
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_ADJUSTMENT)
# A database that an earlier round routed on M7 needs those layers from the incremental start:
# without them the first eco3 stopped in global_route -end_incremental (an assertion in
# removeWireUsage, on a changed net with M7 wires). eco2's source has no M7 wires and sets them
# later, where its guides are written.
if {$signal_layers ne "" && $eco_source ni {route eco}} {
  set_routing_layers -signal $signal_layers -clock M4-M6
}
global_route -start_incremental

# clock balance
set delay_buffer BUFx4_ASAP7_75t_$flop_vt

proc tree_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc db_pin_to_sta {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc view_insertion {master pin} {
  set channel [open $::env(BLOCK_VIEWS)/${master}_slow.lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> delay
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Registers clocked straight from a clock port's tree, without a clock gate.
proc port_registers {source} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [tree_source $net] eq $source} {
      lappend registers $pin
    }
  }
  return $registers
}

# the centre of a pin
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a delay buffer between a load and its net, at the load, and takes it out again. A lane's
# pin is the load's place, not the lane's origin: eco3 of top-12 put the lane input hold buffers
# at the lanes' origins, which for the mirrored south row is the far corner from the pins (59 of
# 234 over 50 um from their pin, u_lane7/scan_in[1] -34.7 ps at SS after routing).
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

# The delay buffer that an earlier round put straight ahead of a load, or NULL.
proc is_eco_buffer {inst} {
  return [expr {[[$inst getMaster] getName] eq $::delay_buffer
    && [regexp {_(delay|eco)[0-9]+$|_eco[0-9]*_delay[0-9]+$|_back$} [$inst getName]]}]
}

proc eco_driver {load} {
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return NULL
  }
  set inst [$driver getInst]
  if {![is_eco_buffer $inst]} {
    return NULL
  }
  return $inst
}

# The load at the end of a chain of an earlier round's delay buffers that starts at a load.
proc past_eco_buffers {load} {
  if {$::eco_source eq "route"} {
    return $load
  }
  while {[is_eco_buffer [set inst [$load getInst]]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
  }
  return $load
}

# Puts buffers one by one ahead of a load until the mean arrival at the pins is nearest to the
# target. The new nets have no extracted wires, which leaves out about a picosecond a buffer,
# since each buffer stands at the load.
proc delay_load {load pins target name} {
  set arrival [mean_arrival $pins]
  set count 0
  # A later round first takes out an earlier round's buffers ahead of the load while the pins come
  # late, and puts one back if that leaves them further early than they were late.
  while {$::eco_source ne "route" && $arrival > $target} {
    set added [eco_driver $load]
    if {$added eq "NULL"} {
      break
    }
    set previous $arrival
    remove_delay $added $load
    set arrival [mean_arrival $pins]
    incr count -1
    if {$target - $arrival > $previous - $target} {
      insert_delay $load ${name}_back
      set arrival [mean_arrival $pins]
      incr count
      break
    }
  }
  while {$arrival < $target} {
    set added [insert_delay $load ${name}$count]
    set previous $arrival
    set arrival [mean_arrival $pins]
    if {$arrival - $target > $target - $previous} {
      # the last buffer overshoots by more than the one before fell short
      remove_delay $added $load
      set arrival [mean_arrival $pins]
      break
    }
    incr count
  }
  return [list $arrival $count]
}

# Lanes' columns
# Each column buffer of a clock's lane branch is delayed until its lanes' pins reach the target:
# the registers' mean less the lanes' insertion delay for clk, and for ring_clk the latest column
# or that target, whichever is later, with ring_clk's registers then delayed to match.
foreach clock_port {clk ring_clk} {
  set source [$block findNet $clock_port]
  set registers [port_registers $source]
  set register_mean [mean_arrival $registers]
  set columns {}
  set lane_pins {}
  foreach inst [$block getInsts] {
    if {[string match ${clock_port}_blocks_column* [$inst getName]]} {
      set pins {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend pins [db_pin_to_sta $iterm]
        }
      }
      # an earlier round's delay buffers ahead of a column carry its name and clock no lane
      if {![llength $pins]} {
        continue
      }
      lappend columns $inst $pins
      lappend lane_pins {*}$pins
    }
  }
  if {![llength $columns]} {
    continue
  }
  set first [sta::sta_to_db_pin [lindex $lane_pins 0]]
  set insertion [view_insertion [[[$first getInst] getMaster] getName] [[$first getMTerm] getName]]
  set target [expr {$register_mean - $insertion}]
  if {$clock_port eq "ring_clk"} {
    foreach {inst pins} $columns {
      set target [expr {max($target, [mean_arrival $pins])}]
    }
  }
  puts [format "%s: registers %.0f ps, lane insertion %.0f ps, lane target %.0f ps" \
    $clock_port $register_mean $insertion $target]
  foreach {inst pins} $columns {
    set early [mean_arrival $pins]
    lassign [delay_load [$inst findITerm A] $pins $target [$inst getName]${tag}_delay] late count
    puts [format "  %s: %.0f ps, %.0f ps with %d buffers" [$inst getName] $early $late $count]
  }

  # registers after the lanes
  set register_target [expr {[mean_arrival $lane_pins] + $insertion}]
  if {$register_target > $register_mean + 10} {
    set roots {}
    foreach iterm [$source getITerms] {
      if {![$iterm isOutputSignal] && ![string match "*blocks*" [[$iterm getInst] getName]]} {
        lappend roots $iterm
      }
    }
    if {[llength $roots] == 1} {
      lassign [delay_load [past_eco_buffers [lindex $roots 0]] $registers $register_target ${clock_port}_registers${tag}_eco] late count
      puts [format "  %s registers: %.0f ps, %.0f ps with %d buffers" $clock_port $register_mean $late $count]
    } else {
      puts "  $clock_port registers: [llength $roots] roots, left as built"
    }
  }
}

# clock gates
# The registers behind the clock gates are a large share of clk's registers, so they weigh as much
# as the others in the mean from which the port budgets count. The gates' root is delayed until
# the gated registers' mean meets the other registers' mean. In the first probe of this stage the
# root was delayed to put the gates 60 ps before the mean, as the tree step meant, and the gated
# registers then moved the mean 57 ps after the ungated ones.
proc gated_registers {source} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[tree_source [$iterm getNet]] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate_clock [[$driver getInst] findITerm CLK]
    if {[$gate_clock getNet] ne "NULL" && [tree_source [$gate_clock getNet]] eq $source} {
      lappend registers $pin
    }
  }
  return $registers
}

proc reaches_gate {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {$depth > 0 && [set output [$inst findITerm Y]] ne "NULL" && [$output getNet] ne "NULL"} {
      if {[reaches_gate [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set source [$block findNet clk]
set ungated [port_registers $source]
set gated [gated_registers $source]
set register_mean [mean_arrival $ungated]
set roots {}
foreach iterm [$source getITerms] {
  if {![$iterm isOutputSignal] && ![string match "*blocks*" [[$iterm getInst] getName]]} {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_gate [$output getNet] 16]} {
      lappend roots $iterm
    }
  }
}
if {[llength $roots] != 1} {
  error "eco_top: [llength $roots] roots of the clock gates on clk"
}
set early [mean_arrival $gated]
lassign [delay_load [past_eco_buffers [lindex $roots 0]] $gated $register_mean clk_gates${tag}_eco] late count
puts [format "clk gated registers: %d, %.0f ps, %.0f ps with %d buffers; %d other registers %.0f ps" \
  [llength $gated] $early $late $count [llength $ungated] $register_mean]

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_pins */SE]
  set_false_path -setup -from [get_ports scan_en]
}

# result and skid gates
# The merge's result and skid gates take out_tready, which arrives 610 ps after the mean and
# leaves their enables too little time with the gates before the mean. Each takes the SLVT gate,
# whose enable setup at the slow corner is about 40 ps shorter, and is delayed on its own, a
# buffer at a time, until its enable has the gate enables' slack. A result gate's registers
# drive the result stream's ports, and sign-off holds registers on port paths within 46.9 ps
# (5% of the period) of the mean. Unless ECO_GATE_LATE is given (the first three rounds), every
# gate's registers stay within 30 ps after the mean. With it, the registers behind a gate that
# are on port paths stay within that many ps after the mean, and a gate whose registers are on no
# port path (a skid gate: a probe on top-13's eco3 found none of the 32 behind g_group[2]'s skid
# gate on one, and 32 of 34 behind its result gate) takes buffers while the paths that its
# registers start keep the enables' slack.
read_constraints
set port_registers {}
if {$gate_late ne ""} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk ring_clk scan_en}} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  puts "registers on port paths: [dict size $port_registers]"
}
proc outgoing_slack {registers} {
  set worst 1e9
  foreach pin $registers {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
set all_mean [mean_arrival [concat $ungated $gated]]
set result_gates [get_cells {u_merge.g_group*.u_result.u_gate.u_icg u_merge.g_group*.u_skid.u_gate.u_icg
  u_merge.u_result_control.u_gate.u_icg u_merge.u_skid_control.u_gate.u_icg}]
if {![llength $result_gates]} {
  error "eco_top: no result or skid clock gate found in the merge"
}
puts [format "result and skid gates: %d, registers' mean %.0f ps" [llength $result_gates] $all_mean]
foreach cell $result_gates {
  replace_cell $cell ICGx1_ASAP7_75t_SL
  set name [get_full_name $cell]
  set enable [get_pins $name/ENA]
  set output_net [[sta::sta_to_db_pin [get_pins $name/GCLK]] getNet]
  set registers {}
  foreach pin $gated {
    if {[tree_source [[sta::sta_to_db_pin $pin] getNet]] eq $output_net} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "eco_top: no register found behind $name"
  }
  set on_ports 0
  foreach pin $registers {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      incr on_ports
    }
  }
  set slack [get_property $enable slack_max]
  set early [mean_arrival $registers]
  set count 0
  set clock_iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  while {[get_property $enable slack_max] < $gate_slack && $count < 8} {
    set added [insert_delay $clock_iterm [string map {. _ [ _ ] _} $name]${tag}_eco$count]
    if {$gate_late eq "" ? [mean_arrival $registers] > $all_mean + 30
        : $on_ports ? [mean_arrival $registers] > $all_mean + $gate_late
        : [outgoing_slack $registers] < $gate_slack} {
      remove_delay $added $clock_iterm
      break
    }
    incr count
  }
  puts [format "  %s: enable slack %.1f ps, %.1f ps with %d buffers; %d registers (%d on port paths) %.0f ps, %.0f ps" \
    $name $slack [get_property $enable slack_max] $count [llength $registers] $on_ports $early [mean_arrival $registers]]
}

# register clock pins with a slow edge
# The tree builder hung a few registers straight on a branch net over 100 um from its buffer
# (top-10: u_front.u_ingress.skid_keep[28] and u_ring.register_write_data[24], 81 and 80 ps of
# clock slew at the slow corner). Each register clock pin over 65 ps moves to the nearest leaf net
# of its tree, one driven by a buffer that clocks registers only, or else gets a buffer of its own.
proc leaf_nets {source} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others && [tree_source $net] eq $source} {
      lappend leaves $net [[$driver getInst] getLocation]
    }
  }
  return $leaves
}

set moved_pins 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 65} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set source [tree_source $net]
  lassign [[$iterm getInst] getLocation] x y
  set nearest NULL
  set distance 0
  foreach {leaf point} [leaf_nets $source] {
    if {$leaf eq $net} {
      continue
    }
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$nearest eq "NULL" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  set slew_before [get_property $pin slew_max]
  if {$nearest ne "NULL" && [ord::dbu_to_microns $distance] <= 40} {
    $iterm disconnect
    $iterm connect $nearest
    incr moved_pins
    puts [format "  %s: clock slew %.1f ps on %s, to %s %.1f um away: %.1f ps" [get_full_name $pin] $slew_before \
      [$net getName] [$nearest getName] [ord::dbu_to_microns $distance] [get_property $pin slew_max]]
  } else {
    # no leaf near: a buffer at the register takes the long wire
    insert_delay $iterm [string map {. _ [ _ ] _ / _ \$ _} [get_full_name $pin]]${tag}_slew
    incr moved_pins
    puts [format "  %s: clock slew %.1f ps on %s, no leaf within 40 um, buffered: %.1f ps" [get_full_name $pin] $slew_before \
      [$net getName] [get_property $pin slew_max]]
  }
}
puts "register clock pins mended: $moved_pins"

# port chains
# Once a port's net crosses the south row on M7 (eco2), the buffers that the earlier routes had
# strung along the die edge and up a column stay where they were: in eco2, scan_in[16] reached its
# first buffer in the band, then ran to the east column's foot and back up to lane 4's pin in three
# more buffers, -150 ps at SS. With ECO_PORT_CHAINS set, each chain of single buffers between a
# south edge port's first cell and a lane pin, whose length is more than one and a half times the
# distance between its ends, has its buffers spaced along the straight line between them. Their
# nets are made anew without the extracted wires, which no longer hold.
proc chain_step {net direction {ports 0}} {
  # the next buffer along a chain and its far net, or an empty list; the first step starts on the
  # port's own net, which holds the port (ports 1), and the later ones on nets without one
  if {[llength [$net getBTerms]] != $ports} {
    return {}
  }
  if {$direction eq "in"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    set far [$inst findITerm Y]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 - $ports} {
      return {}
    }
    set inst [$driver getInst]
    set far [$inst findITerm A]
  }
  if {![string match BUF* [[$inst getMaster] getName]] || $far eq "NULL" || [$far getNet] eq "NULL"} {
    return {}
  }
  return [list $inst [$far getNet]]
}

proc renet {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set new [odb::dbNet_create $block ${name}_$::eco_stage]
  $new setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $net
}

set moved_cells {}
if {$port_chains && $signal_layers ne ""} {
  set chain_layer [lindex [split $signal_layers -] 1]
  set straightened 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ne $chain_layer} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    # the port's own cell stays; the chain runs from it
    set step [chain_step $net $direction 1]
    if {![llength $step]} {
      continue
    }
    lassign $step first net
    set chain {}
    set nets {}
    while {[llength [set step [chain_step $net $direction]]]} {
      lappend nets $net
      lassign $step inst net
      lappend chain $inst
    }
    lappend nets $net
    # the chain ends on a lane pin
    set end NULL
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set end $iterm
      }
    }
    if {$end eq "NULL" || ![llength $chain]} {
      continue
    }
    lassign [$first getLocation] ax ay
    lassign [pin_center $end] ex ey
    set length 0
    set previous [list $ax $ay]
    foreach inst $chain {
      set point [$inst getLocation]
      set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      set previous $point
    }
    set length [expr {$length + abs($ex - [lindex $previous 0]) + abs($ey - [lindex $previous 1])}]
    set direct [expr {abs($ex - $ax) + abs($ey - $ay)}]
    if {$length <= 1.5 * $direct} {
      continue
    }
    set count [llength $chain]
    set k 0
    foreach inst $chain {
      incr k
      set x [expr {round($ax + ($ex - $ax) * $k / double($count + 1))}]
      set y [expr {round($ay + ($ey - $ay) * $k / double($count + 1))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved_cells [$inst getName]
    }
    foreach chain_net $nets {
      renet $chain_net
    }
    incr straightened
    puts [format "  %s: %d buffers from %.0f um to a straight %.0f um" [$bterm getName] $count \
      [ord::dbu_to_microns $length] [ord::dbu_to_microns $direct]]
  }
  puts "$eco_stage: $straightened port chains straightened, [llength $moved_cells] buffers moved"
}

# Port budgets count from the registers' mean arrival, which the delayed gates moved, so the
# constraints are read again before repair.
read_constraints
report_timing_summary "$eco_stage clocks"

# repair
# Hold is repaired with a small margin here, on extracted wires, and bounded.
repair_design {*}$design_margins
report_electrical repaired
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_iterations -verbose
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 6 -verbose} message]} {
  puts "hold repair stopped: $message"
}

# Hold repair leaves the lanes' scan inputs of the ring chains short at the fast corner: it adds
# buffers there without moving the worst slack. Each such lane pin gets delay buffers in front
# of it until its hold slack is met, as long as setup keeps some slack.
proc delay_hold {pin name} {
  set load [sta::sta_to_db_pin $pin]
  set count 0
  while {[get_property $pin slack_min] < $::lane_hold_margin && $count < 12} {
    set added [insert_delay $load ${name}$count]
    if {[get_property $pin slack_max] < 20} {
      remove_delay $added $load
      break
    }
    incr count
  }
  return $count
}

foreach pin [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $lane_hold_below && ![get_property $pin is_clock]} {
    set hold_before [get_property $pin slack_min]
    set name [string map {/ _ [ _ ] _} [get_full_name $pin]]${tag}_hold
    set count [delay_hold $pin $name]
    puts [format "  %s: hold %.1f ps, %.1f ps with %d buffers" [get_full_name $pin] $hold_before [get_property $pin slack_min] $count]
  }
}

# A second electrical pass, which also takes the nets that hold repair lengthened: on top-10 the
# first left 38 slews over the limit, on port input buffers, repair buffers and hold buffers.
repair_design {*}$design_margins
report_electrical final
report_timing_summary "$eco_stage repaired"

# legal placement
# Only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && $name ni $moved_cells} {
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

# routes
# The changed nets get new global routes. The detailed router can't take the other nets' wires as
# they are: on top-10 it read 2 million violations in its first pass with them kept, with or
# without their guides, against 27,515 in the stage's own first pass. So every signal net is
# routed again along its global route.
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
    incr changed
  }
}
puts "$eco_stage: $changed nets changed or new"
global_route -end_incremental -congestion_report_file $out/reports/${eco_stage}_congestion.rpt
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# port nets over the south row
# The south edge's ports are on M7, under the south row of lanes, whose abstracts block M1 to M6.
# With signals on M2 to M6, a port's net runs from its buffer in the band down a lane channel on
# M3 and back along the die edge under the lanes: in top-11, scan_out[8] took 270 um of wire at
# 6.0 kohm and 36 fF, 121 ps and a 364 ps edge at the port. With M7 allowed, the global router
# still took the channels (a probe on eco2's edited database: no M7 guide on scan_out[0] or [8]).
# So with ECO_SIGNAL_LAYERS reaching M7, each net between a port on that layer and one cell gets
# its guides here: a stack up to M6 at the cell, M6 along the cell's gcell row to the port's
# column, and M7 down that column to the port (12.5 ohm/um against 36 on M3). A net whose M6 run
# would cross a lane keeps the global router's guides.
proc gcell_index {coords value} {
  set index 0
  for {set i 0} {$i < [llength $coords]} {incr i} {
    if {[lindex $coords $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# the rectangle of gcells i0 to i1 and j0 to j1
proc gcell_rect {i0 j0 i1 j1} {
  set last_x [expr {[llength $::gcell_xs] - 1}]
  set last_y [expr {[llength $::gcell_ys] - 1}]
  lassign [list [expr {max(0, min($i0, $i1))}] [expr {min($last_x, max($i0, $i1))}]] i0 i1
  lassign [list [expr {max(0, min($j0, $j1))}] [expr {min($last_y, max($j0, $j1))}]] j0 j1
  set x1 [expr {$i1 < $last_x ? [lindex $::gcell_xs [expr {$i1 + 1}]] : [$::die xMax]}]
  set y1 [expr {$j1 < $last_y ? [lindex $::gcell_ys [expr {$j1 + 1}]] : [$::die yMax]}]
  return [list [lindex $::gcell_xs $i0] [lindex $::gcell_ys $j0] $x1 $y1]
}

# The M7 run is five gcells wide (2.85 um), so that it always holds tracks between the M7 straps
# (0.544 um every 2.7 um).
proc port_guides {net top_layer} {
  set tech [ord::get_db_tech]
  set box [[lindex [$net getITerms] 0] getBBox]
  set ci [gcell_index $::gcell_xs [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cj [gcell_index $::gcell_ys [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
  set pi [gcell_index $::gcell_xs [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pj [gcell_index $::gcell_ys [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set row [gcell_rect [expr {min($ci, $pi - 2)}] $cj [expr {max($ci, $pi + 2)}] $cj]
  lassign $row x0 y0 x1 y1
  foreach b $::block_boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  set names {M1 M2 M3 M4 M5 M6}
  set guides {}
  for {set k 0} {$k < 5} {incr k} {
    lappend guides [lindex $names $k] [lindex $names [expr {$k + 1}]] [gcell_rect $ci $cj $ci $cj]
  }
  lappend guides M6 M6 $row
  lappend guides M6 $top_layer [gcell_rect [expr {$pi - 2}] $cj [expr {$pi + 2}] $cj]
  lappend guides $top_layer $top_layer [gcell_rect [expr {$pi - 2}] $pj [expr {$pi + 2}] $cj]
  $net clearGuides
  foreach {layer via rect} $guides {
    set r [odb::Rect]
    $r init {*}$rect
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $r 0
  }
  return 1
}

if {$signal_layers ne ""} {
  set_routing_layers -signal $signal_layers -clock M4-M6
  set top_layer [lindex [split $signal_layers -] 1]
  set grid [$block getGCellGrid]
  set gcell_xs [$grid getGridX]
  set gcell_ys [$grid getGridY]
  set die [$block getDieArea]
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set b [$inst getBBox]
      lappend block_boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  set guided 0
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ne $top_layer} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 && [port_guides $net $top_layer]} {
      incr guided
    } else {
      incr kept
    }
  }
  puts "$eco_stage: $guided nets of $top_layer ports guided over the south row on $top_layer, $kept kept as routed globally"
}

# Every net that lost its wires needs a global route.
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco_top: $unguided nets to route have no global route"
}

write_checkpoint ${eco_stage}_edit

# detailed route
detailed_route -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER) \
  -output_drc $out/reports/${eco_stage}_drc.rpt -output_maze $out/logs/${eco_stage}_maze.log
write_checkpoint ${eco_stage}_drt

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set markers 0
if {[file exists $out/reports/${eco_stage}_drc.rpt]} {
  set channel [open $out/reports/${eco_stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "$eco_stage: $markers router violations"
report_stage $eco_stage
write_checkpoint $eco_stage
