source flow/setup.tcl
source flow/report.tcl
load_checkpoint floorplan

# supplies
# The lanes' supply pins carry the same names, so one rule each joins cells and lanes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# core grid
# M1 and M2 follow the rows of the columns and the band, with M5 and M6 straps as in the lane.
# The M7 straps run over the lanes as well and land on their M6 pins. M8 and M9 form the mesh
# that the bumps feed, every 50 um for each rail on M9.
# M7 and M8 pair their rails at the lanes' M6 pitch: each lane draws about 37 mA, and at twice that
# pitch the thin M7 straps and the M8 runs to the nearest M9 strap dropped 25 to 28 mV (3.6% and
# 3.9%) at the lane nodes. The straps take 2 x 0.544 um of every 5.4 um, about 20% of M7, and M7
# also carries signals: the south edge's ports, the ECO rounds' routes on M2 to M7 (the guides of
# the south ports' nets run over the lanes between the straps), and the nets that the fifth round
# routes again on M4 to M7 for flat timing. Those signals keep the other 80%; a sparser M7 would
# free tracks there but miss the 2% drop limit at the lanes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$::env(PDN_M7_PITCH) / 2 - 0.544}] \
  -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$::env(PDN_M8_PITCH) / 2 - 1.6}] \
  -pitch $::env(PDN_M8_PITCH) -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch $::env(PDN_M9_PITCH) -offset 12.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6 (V6 and V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# lane grid
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $::env(BLOCKS) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
write_checkpoint pdn
