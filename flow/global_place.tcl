source flow/setup.tcl
source flow/report.tcl
load_checkpoint scan

# port buffers
# Every switching port gets a buffer of its own, so the top sees one known load and driver.
buffer_ports -inputs -outputs

# timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_stage gplace
write_checkpoint gplace
