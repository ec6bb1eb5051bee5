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

  # hardened blocks
  # A top's paths through its blocks, and its ports that a block pin drives, are timed by the
  # blocks' views at the same corner.
  foreach block $::env(BLOCKS) {
    read_liberty $::env(BLOCK_VIEWS)/${block}_$view.lib
    if {![llength [get_lib_cells -quiet */$block]]} {
      error "abstract: $::env(BLOCK_VIEWS)/${block}_$view.lib has no cell $block"
    }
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
# written from a copy of the functional constraints without set_driving_cell. Each view has its
# own copy, so that the corners can be written at once.
set source [open $::env(SDC_FUNC)]
set copy [open $views/${design}_$view.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# timing view
# From the final database the view carries the lane's clock tree and extracted wires, so the
# clock pin's insertion delay is in every arc. The budgets need the wires to find the mean clock
# arrival, and the port loads need the wires read again after the constraints.
if {$::env(VIEW_SOURCE) eq "final"} {
  set ::clock_tree_built 1
  read_spef $out/final.spef
  read_sdc $views/${design}_$view.views.sdc
  read_spef $out/final.spef
} else {
  read_sdc $views/${design}_$view.views.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency > $views/${design}_$view.latency.txt
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib.raw

# input transition limits
# The model's checks are scalars, taken at the constraints' ideal input edge, and carry no slew
# limit, so the level above saw no limit on the edge that it brings to a lane input: in top-13 178
# lane inputs took over 320 ps at SS, up to 3,332 ps on ring_rst_n, while its sign-off and repair
# read none. Each input gets the cells' limit (the kit's default_max_transition, 320 ps) less what
# the block's own wire from the pin adds to that edge at its loads, measured here with that edge at
# the pin once the model is written. A macro pin has a limit of its own, so an input that reaches
# one without a cell between stops the view.
set cell_slew_limit 320.0
set input_limits [dict create]
if {$::env(VIEW_SOURCE) eq "final"} {
  set inputs [all_inputs]
  set_input_transition $cell_slew_limit $inputs
  foreach port $inputs {
    set worst $cell_slew_limit
    set bterm [[ord::get_db_block] findBTerm [string map {\\[ [ \\] ]} [get_name $port]]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        error "abstract: [get_name $port] reaches macro [[$iterm getInst] getName] without a cell between"
      }
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    set limit [expr {2 * $cell_slew_limit - $worst}]
    if {$limit < 100} {
      error "abstract: [get_name $port] leaves no input edge ($limit ps)"
    }
    dict set input_limits [string map {\\[ [ \\] ]} [get_name $port]] [format %.1f $limit]
  }
  set channel [open $views/${design}_$view.input_limits.txt w]
  dict for {name limit} $input_limits {
    puts $channel "$name $limit"
  }
  close $channel
}

# supplies, bus types and input limits
# The model lists the supplies as inputs, and they are left to the LEF. Its bus types give no
# direction of numbering, so each is marked downto, as the ports are declared.
set channel [open $views/${design}_$view.lib.raw]
set model [read $channel]
close $channel
file delete $views/${design}_$view.lib.raw

set kept {}
set supply 0
set pin_name ""
foreach line [split $model "\n"] {
  if {[regexp {^    pin\("(VDD|VSS)"\) \{$} $line]} {
    set supply 1
  }
  if {$supply} {
    set supply [expr {$line ne "    \}"}]
    continue
  }
  regexp {^\s*(?:pin|bus)\("([^"]+)"\) \{$} $line -> pin_name
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && [dict exists $input_limits $pin_name]} {
    append line "\n${indent}max_transition : [dict get $input_limits $pin_name];"
  }
  if {[regexp {^(\s*)bit_to : 0;$} $line -> indent]} {
    append line "\n${indent}downto : true;"
  }
  lappend kept $line
}
set channel [open $views/${design}_$view.lib w]
puts -nonewline $channel [join $kept "\n"]
close $channel
