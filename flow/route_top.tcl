# Detailed route of the top. As flow/route.tcl, except that the router's iterations are bounded by
# ROUTE_END_ITER, and the routed wires are saved before fill (checkpoint route_drt) so that a
# violation the router leaves can be mended by a scripted ECO on that database.
# The top-08 route reached one violation (M4 spacing) in its seventh iteration after 2 h 54 min,
# and then ran single-threaded guide-tile iterations of 7 min each without removing it.
source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint grt

# detailed route
set route_args [list -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER) \
  -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/route_maze.log]
detailed_route {*}$route_args
write_checkpoint route_drt

# antennas: ASAP7's technology LEF has no antenna rules (see flow/route.tcl).
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  error "route_top: the technology has antenna rules, which this script does not repair"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# reports
set markers 0
if {[file exists $out/reports/route_drc.rpt]} {
  set channel [open $out/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $markers router violations"
write_checkpoint route
