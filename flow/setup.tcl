set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flop_vt [lindex $::env(VT_LIST) 0]

source $platform/liberty_suppressions.tcl

# corners
# Setup is judged at the slow corner and hold at both, so both corners are loaded from the start.
# Standard cells come first, because the first library read sets the units (ps and fF).
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt $::env(VT_LIST) {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_[dict get {ss slow ff fast} $corner].lib
  }
}

# Reads a stage's database with the functional constraints and wire parasitics.
proc load_checkpoint {stage} {
  read_db $::out/$stage.odb
  read_sdc $::env(SDC_FUNC)

  # The flow leaves scan enable free, so that repair buffers its tree and times the shift paths.
  # Sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]

  source $::platform/setRC.tcl
  # The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal M2-M6 -clock M4-M6
}

proc write_checkpoint {stage} {
  write_db $::out/$stage.odb
}
