# Writes a stage's cell counts, utilization and slow-corner timing to reports/STAGE.txt.
proc report_stage {stage} {
  set file $::out/reports/$stage.txt
  set block [ord::get_db_block]

  # cells by master and threshold voltage
  set counts [dict create]
  set vt_counts [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  set logic_cells 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr counts $name
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match "TAPCELL*" $name]} {
      incr taps
      continue
    }
    incr logic_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr vt_counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_share [expr {$logic_cells ? 100.0 * [dict get $vt_counts SL] / $logic_cells : 0.0}]

  set channel [open $file w]
  puts $channel "stage $stage"
  puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $channel [format "cells %d without %d taps, cell area %.1f um2 with taps, SRAM area %.1f um2" \
    $logic_cells $taps $cell_area $macro_area]
  puts $channel [format "utilization %.1f%% (cells, taps and SRAMs over the core)" $utilization]
  puts $channel [format "threshold voltage: LVT %d, RVT %d, SLVT %d (SLVT %.1f%% of cells)" \
    [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $slvt_share]
  puts $channel "\ncells by master"
  foreach name [lsort [dict keys $counts]] {
    puts $channel [format "  %-28s %6d" $name [dict get $counts $name]]
  }
  puts $channel ""
  close $channel

  # slow-corner timing
  report_wns >> $file
  report_tns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  check_setup -verbose >> $file

  puts [format "%s: %d cells, utilization %.1f%%, SLVT %.1f%%, worst slack %s ps, TNS %s ps" \
    $stage $logic_cells $utilization $slvt_share [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
}
