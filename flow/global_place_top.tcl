source flow/setup.tcl
source flow/report.tcl
load_checkpoint scan

# port buffers
buffer_ports -inputs -outputs

# The scan enable reaches every flop of the top. Rebuffering it inside timing-driven placement
# stops with RSZ-2008 (wire step options empty), so it is left alone there, and the repair
# before legalization buffers it.
set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
set enable_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
puts "scan enable net [get_full_name $enable_net], [llength [get_pins -of_objects $enable_net]] pins"
set_dont_touch $enable_net

# timing-driven global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
unset_dont_touch $enable_net
estimate_parasitics -placement

report_stage gplace
write_checkpoint gplace
