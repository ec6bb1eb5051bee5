source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint grt

# detailed route
set route_args [list -verbose 1 \
  -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/route_maze.log]
detailed_route {*}$route_args

# antennas
# Only where the technology LEF has antenna rules; ASAP7's has none.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $out/reports/antennas.txt
}

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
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
