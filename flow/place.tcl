source flow/setup.tcl
source flow/report.tcl
load_checkpoint stitch

# electrical repair
# Slew, capacitance and fanout are mended before the cells are legalized. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_$flop_vt/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_$flop_vt/H]

# setup repair
# The top repairs setup here as well, because its worst paths cross the band on long wires that
# only placement shows. The lane waits for the clock tree.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage placed
# repair buffers need their supplies
global_connect

write_checkpoint placed
write_verilog $out/placed.v
