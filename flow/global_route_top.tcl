source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint cts

# repair before routing
# At the top, repair_design on global-route parasitics ran 15 minutes without a line of progress,
# so the repairs run on wires estimated from the placement, and the routes are made once after.
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design

# Both repairs are bounded at the top: at the clock tree, setup repair ran 1,197 iterations in
# 13 minutes and stopped at -79 ps on the skid clock gates' enables, and hold repair did not
# converge on the register tree's skew. The buffer bound stops hold repair with RSZ-0060, an
# error, which is caught so the stage goes on. With the late leaves moved (flow/cts_top.tcl),
# hold repair here reached its first bound of 5% (3,180 buffers) at -33 ps on SS scan paths and
# left the ring clock's lane inputs at -88 ps at FF unrepaired, so the bound is 10%.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_iterations 300 -repair_tns 20 -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations 4000 -max_buffer_percent 10 -verbose} message]} {
  puts "hold repair stopped: $message"
}
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# global route
# Without -allow_congestion the router stops on any overflow that it can't clear, and the
# congestion report then shows where.
set_global_routing_layer_adjustment M2-M6 $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# reports
report_stage grt
set file $out/reports/grt.txt
set channel [open $file a]
puts $channel "global route: no overflow, or the router would have stopped"
close $channel
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $file
  puts [format "grt %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
write_checkpoint grt
