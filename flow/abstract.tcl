set design $::env(DESIGN)
set out $::env(OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set view $::env(VIEW)
set views $out/views

source $platform/liberty_suppressions.tcl

# one corner a session
# With several corners loaded, every view gets the slow corner's clock-to-output, which hides
# hold at the top.
set tags {slow SS typical TT fast FF}
if {$view ne "lef"} {
  set tag [dict get $tags $view]
  foreach vt $::env(VT_LIST) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $::env(MACRO_MASTERS) {
    read_liberty $lib_dir/$macro.lib
  }
}

read_db $out/$::env(VIEW_SOURCE).odb

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc, so the view is
# written from a copy of the functional constraints without set_driving_cell.
set source [open $::env(SDC_FUNC)]
set copy [open $views/$design.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/$design.views.sdc

# timing view
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
