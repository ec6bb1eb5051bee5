source flow/setup.tcl
source flow/report.tcl
load_checkpoint placed
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks the SRAMs well before the
# flops. Their clock pins are taken off the clock net here and hung on the register tree below.
set sram_clocks {}
foreach master $::env(MACRO_MASTERS) {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend sram_clocks $iterm [$iterm getNet]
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

# SRAM clock pins on the register tree
# Each SRAM takes the leaf net of its own clock whose driver is nearest to its clock pin, so it
# is clocked with the flops around it.
set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    dict set leaves [$net getName] $net
  }
}
foreach {iterm source} $sram_clocks {
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance inf
  foreach net [dict values $leaves] {
    if {[tree_source $net] ne $source} {
      continue
    }
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {(abs([$driver_box xMin] + [$driver_box xMax] - [$pin_box xMin] - [$pin_box xMax]) +
                         abs([$driver_box yMin] + [$driver_box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1 "no leaf net of [$source getName] for [$iterm getName]"
  }
  $iterm connect $best
  puts [format "%s on %s, driver %.1f um away" [$iterm getName] [$best getName] [ord::dbu_to_microns $best_distance]]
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

# timing repair
# Setup is judged at SS and hold at SS and FF. The hold margin covers the few ps that flat timing
# reads worse than the block alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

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
