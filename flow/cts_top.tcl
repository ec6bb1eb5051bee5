source flow/setup.tcl
source flow/report.tcl
load_checkpoint placed
estimate_parasitics -placement

# hardened block clock pins off the tree
# The tree builder puts hardened blocks on its macro tree together with the clock gates, and then
# delays the register tree to balance them, which gave 530 ps of skew at the top. The blocks'
# clock pins are taken off here and given a branch of their own below, once the registers' tree
# is built.
set block_clocks {}
foreach master $::env(BLOCKS) {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend block_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# clock tree
repair_clock_inverters
set buffers [lmap size {4 8 12} {string cat BUFx$size _ASAP7_75t_$flop_vt}]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf [lindex $buffers end] -buf_list $buffers

# Follows a clock net up through buffers and inverters to the net that feeds them.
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

# hardened block clock pins on a branch of their own
# A block's insertion delay is the middle of the min and max clock tree paths of its slow view,
# on the rising edge. The blocks of one clock get a branch of their own along the band, fed from
# the clock port. A chain of buffers at the port then delays the branch until the pins' mean
# arrival is nearest to the registers' mean arrival less the blocks' insertion delay, so that the
# blocks' registers see the clock with the top's.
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

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a buffer at a point and connects it from one net to another.
proc branch_buffer {master name point input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A branch net takes its buffer's name with the suffix _net, since a Verilog module can't hold a net
# and an instance of one name (top-09's netlist could not be read).
proc branch_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# late leaves of the register tree
# On the long, thin die the tree builder leaves a few leaves late: in top-09, 82 registers on eight
# leaves came 60 to 160 ps after the leaves' median arrival (621 ps), while the other leaves spanned
# about 70 ps (runs/top-09-make-signoff.rst). Each leaf whose mean arrival lies more than LATE_LEAF
# ps after the median of the leaves has its buffer's input moved: to the net that feeds the nearest
# on-time leaf's buffer if one lies within 30 um, else up its own branch by one level for every 30
# ps late. A probe of these moves on top-09's tree brought those leaves to 614 to 634 ps.
set late_leaf 40
set near_leaf 30.0
set level_delay 30.0

proc leaf_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

proc buffer_input_net {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

proc leaf_means {source} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [tree_source $net] eq $source} {
      dict lappend leaves [$net getName] $pin
    }
  }
  set means [dict create]
  dict for {name pins} $leaves {
    dict set means $name [mean_arrival $pins]
  }
  return $means
}

proc move_late_leaves {source} {
  set block [ord::get_db_block]
  set means [leaf_means $source]
  if {[dict size $means] < 2} {
    puts "late leaves: [dict size $means] leaves on [$source getName], none moved"
    return
  }
  set sorted [lsort -real [dict values $means]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set on_time {}
  set late {}
  dict for {name mean} $means {
    set buffer [leaf_buffer [$block findNet $name]]
    if {$buffer eq "NULL"} {
      continue
    }
    if {$mean - $median > $::late_leaf} {
      lappend late $name $buffer $mean
    } elseif {$median - $mean <= $::late_leaf} {
      lappend on_time $buffer
    }
  }
  puts [format "late leaves on %s: %d leaves, median %.0f ps, %d more than %d ps late" \
    [$source getName] [dict size $means] $median [expr {[llength $late] / 3}] $::late_leaf]
  set moved {}
  foreach {name buffer mean} $late {
    lassign [$buffer getLocation] x y
    set nearest NULL
    set nearest_distance 0
    foreach other $on_time {
      lassign [$other getLocation] ox oy
      set distance [ord::dbu_to_microns [expr {abs($ox - $x) + abs($oy - $y)}]]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set from [buffer_input_net $buffer]
    if {$nearest ne "NULL" && $nearest_distance <= $::near_leaf} {
      set to [buffer_input_net $nearest]
      set how [format "to the parent of %s, %.1f um away" [$nearest getName] $nearest_distance]
    } else {
      set levels [expr {max(1, int(($mean - $median) / $::level_delay))}]
      set to $from
      set climbed 0
      while {$climbed < $levels} {
        set driver [leaf_buffer $to]
        if {$driver eq "NULL"} {
          break
        }
        set up [buffer_input_net $driver]
        if {$up eq "NULL" || $up eq $source} {
          break
        }
        set to $up
        incr climbed
      }
      set how "up its branch by $climbed of $levels levels"
    }
    if {$to eq "NULL" || $to eq $from} {
      puts [format "  %s %.0f ps: left, no net to move to" $name $mean]
      continue
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $to
    lappend moved $name $mean $how [$to getName]
  }
  estimate_parasitics -placement
  set after [leaf_means $source]
  foreach {name mean how to} $moved {
    puts [format "  %s %.0f ps, %s (%s): %.0f ps" $name $mean $how $to [dict get $after $name]]
  }
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach clock_port {clk} {
  move_late_leaves [[ord::get_db_block] findNet $clock_port]
}


# Puts buffers one by one between a clock net and a load on it, near the load, until the mean
# arrival at the pins is nearest to the target. Returns the mean arrival and the buffer count.
proc delay_load {source load pins target name} {
  set point [box_center [[$load getInst] getBBox]]
  set arrival [mean_arrival $pins]
  set count 0
  while {$arrival < $target} {
    set net [branch_net ${name}$count]
    $load disconnect
    $load connect $net
    set added [branch_buffer [lindex $::buffers 0] ${name}$count $point $source $net]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $pins]
    incr count
    if {$arrival - $target > $target - $previous} {
      # the last buffer overshoots by more than the one before fell short
      [$added findITerm A] disconnect
      [$added findITerm Y] disconnect
      odb::dbInst_destroy $added
      $load disconnect
      $load connect $source
      odb::dbNet_destroy $net
      incr count -1
      estimate_parasitics -placement
      set arrival [mean_arrival $pins]
      break
    }
    set load [$added findITerm A]
  }
  return [list $arrival $count]
}

if {[llength $block_clocks]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set root_buffer [lindex $buffers end]
  set chain_buffer [lindex $buffers 0]

  # block clock pins by clock
  set branches [dict create]
  foreach {iterm source} $block_clocks {
    dict lappend branches [$source getName] $iterm
  }

  dict for {source_name iterms} $branches {
    set source [[ord::get_db_block] findNet $source_name]
    set mterm [[lindex $iterms 0] getMTerm]
    set insertion [view_insertion [[$mterm getMaster] getName] [$mterm getName]]

    # registers of this clock
    set registers {}
    foreach pin [all_registers -clock_pins] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [tree_source $net] eq $source} {
        lappend registers $pin
      }
    }
    set target [expr {[mean_arrival $registers] - $insertion}]

    # branch
    # A column buffer drives the two pins that face each other across the band, a side buffer
    # the columns of its half, and the root the two sides.
    set columns [dict create]
    set band_ys {}
    foreach iterm $iterms {
      set point [box_center [$iterm getBBox]]
      set column [expr {round([ord::dbu_to_microns [lindex $point 0]] / 20.0)}]
      dict lappend columns $column $iterm
      lappend band_ys [lindex $point 1]
    }
    set band_y [expr {([tcl::mathfunc::min {*}$band_ys] + [tcl::mathfunc::max {*}$band_ys]) / 2}]
    set column_xs [dict create]
    dict for {column column_iterms} $columns {
      set xs [lmap iterm $column_iterms {lindex [box_center [$iterm getBBox]] 0}]
      dict set column_xs $column [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    set all_xs [lsort -integer [dict values $column_xs]]
    set middle_x [expr {([lindex $all_xs 0] + [lindex $all_xs end]) / 2}]
    set root_net [branch_net ${source_name}_blocks_root]
    set head_net [branch_net ${source_name}_blocks_head]
    set side_xs {}
    foreach side {west east} {
      set side_columns [dict filter $column_xs script {column x} {expr {($side eq "west") == ($x < $middle_x)}}]
      if {![dict size $side_columns]} {
        continue
      }
      set side_x [expr {[tcl::mathop::+ {*}[dict values $side_columns]] / [dict size $side_columns]}]
      lappend side_xs $side_x
      set side_net [branch_net ${source_name}_blocks_$side]
      branch_buffer $root_buffer ${source_name}_blocks_$side [list $side_x $band_y] $root_net $side_net
      dict for {column x} $side_columns {
        set column_net [branch_net ${source_name}_blocks_column$column]
        branch_buffer $root_buffer ${source_name}_blocks_column$column [list $x $band_y] $side_net $column_net
        foreach iterm [dict get $columns $column] {
          $iterm connect $column_net
        }
      }
    }
    set root_x [expr {[tcl::mathop::+ {*}$side_xs] / [llength $side_xs]}]
    branch_buffer $root_buffer ${source_name}_blocks_root [list $root_x $band_y] $head_net $root_net

    # feed from the port
    # The port's buffer drives repeaters up to the band and along it to the root, one at most
    # every 150 um.
    lassign [box_center [[lindex [$source getBTerms] 0] getBBox]] port_x port_y
    set rise [expr {abs($band_y - $port_y)}]
    set length [expr {$rise + abs($root_x - $port_x)}]
    set repeaters [expr {int([ord::dbu_to_microns $length] / 150)}]
    set feed_net $head_net
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set along [expr {$length * $index / ($repeaters + 1)}]
      if {$along <= $rise} {
        set point [list $port_x [expr {$port_y + ($band_y > $port_y ? 1 : -1) * $along}]]
      } else {
        set point [list [expr {$port_x + ($root_x > $port_x ? 1 : -1) * ($along - $rise)}] $band_y]
      }
      set net [branch_net ${source_name}_blocks_feed$index]
      branch_buffer $root_buffer ${source_name}_blocks_feed$index $point $net $feed_net
      set feed_net $net
    }
    branch_buffer $root_buffer ${source_name}_blocks_chain0 [list $port_x $port_y] $source $feed_net
    set port_point [list $port_x $port_y]

    # delay chain at the port
    set block_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set head_net $feed_net
    estimate_parasitics -placement
    set arrival [mean_arrival $block_pins]
    set count 1
    while {$arrival < $target} {
      # one more buffer ahead of the branch
      set head_driver [[$head_net getFirstOutput] getInst]
      set new_net [branch_net ${source_name}_blocks_chain$count]
      [$head_driver findITerm Y] disconnect
      [$head_driver findITerm Y] connect $new_net
      set added [branch_buffer $chain_buffer ${source_name}_blocks_chain$count $port_point $new_net $head_net]
      estimate_parasitics -placement
      set previous $arrival
      set arrival [mean_arrival $block_pins]
      incr count
      if {$arrival - $target > $target - $previous} {
        # the last buffer overshoots by more than the one before fell short
        [$added findITerm A] disconnect
        [$added findITerm Y] disconnect
        odb::dbInst_destroy $added
        [$head_driver findITerm Y] disconnect
        [$head_driver findITerm Y] connect $head_net
        odb::dbNet_destroy $new_net
        incr count -1
        estimate_parasitics -placement
        set arrival [mean_arrival $block_pins]
        break
      }
    }
    # A branch that stays late even without a chain delays the registers' tree instead, where
    # the clock's tree is a single one.
    if {$arrival - $target > 20} {
      set loads [lmap iterm [$source getITerms] {
        expr {[$iterm isOutputSignal] || [string match "*blocks*" [[$iterm getInst] getName]] ? [continue] : $iterm}
      }]
      if {[llength $loads] == 1} {
        lassign [delay_load $source [lindex $loads 0] $registers [expr {$arrival + $insertion}] ${source_name}_registers_delay] \
          late delays
        puts [format "%s registers delayed to %.0f ps by %d buffers" $source_name $late $delays]
      } else {
        utl::warn FLW 4 "$source_name feeds [llength $loads] trees besides the blocks' branch, left as built"
      }
    }
    puts [format "%s blocks: registers %.0f ps, insertion %.0f ps, target %.0f ps, block pins %.0f ps with %d chain buffers" \
      $source_name [expr {$target + $insertion}] $insertion $target $arrival $count]
    foreach pin $block_pins {
      puts [format "  %s %.0f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# clock gates
# The tree builder puts the clock gates on its macro tree, which is shallower than the register
# tree, so the gates saw the clock about 190 ps before the registers' mean and their enables,
# out_tready's above all, lost that time. The macro tree's root buffer is delayed by a chain until
# the gates' mean arrival is nearest to 60 ps before the registers' mean, which leaves the gated
# registers about as far after it.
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

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach clock_port {clk} {
  set source [[ord::get_db_block] findNet $clock_port]
  set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
  if {![llength $gates]} {
    continue
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [tree_source $net] eq $source && ![string match "*gated*" [$net getName]]} {
      lappend registers $pin
    }
  }
  set target [expr {[mean_arrival $registers] - 60}]
  set roots {}
  foreach iterm [$source getITerms] {
    if {![$iterm isOutputSignal] && [string match "*blocks*" [[$iterm getInst] getName]] == 0} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_gate [$output getNet] 12]} {
        lappend roots $iterm
      }
    }
  }
  if {[llength $roots] != 1} {
    utl::warn FLW 3 "[llength $roots] roots of clock gates on $clock_port, left as built"
    continue
  }
  lassign [delay_load $source [lindex $roots 0] $gates $target ${clock_port}_gates_delay] arrival count
  puts [format "%s clock gates: registers %.0f ps, target %.0f ps, gates %.0f ps with %d delay buffers" \
    $clock_port [expr {$target + 60}] $target $arrival $count]
}

# constraints after the tree
# Port budgets follow the mean clock arrival, so the constraints are read again once the tree is
# built and its wires estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]

# Scan enable is held at 0 in functional mode and has 10 ns in shift, so its setup paths are left
# out of repair here. Its hold paths and the shift paths into SI stay.
set_false_path -setup -from [get_ports scan_en]

write_checkpoint cts_tree

# timing repair
# At the top, setup waits for the global routes. Hold repair is bounded: the first full run added
# 10,000 buffers in 9,300 iterations and left hold TNS at -16 ns, stuck on the register tree's
# skew (312 to 779 ps), which repair can't undo.
# The buffer bound stops repair with RSZ-0060, an error, which is caught so the stage goes on.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations 2000 -max_buffer_percent 5 -verbose} message]} {
  puts "hold repair stopped: $message"
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_stage cts
set file $out/reports/cts.txt
report_clock_skew -setup >> $file
report_clock_skew -hold >> $file
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $file
  puts [format "cts %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
write_checkpoint cts
