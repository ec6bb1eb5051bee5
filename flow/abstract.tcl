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
# The lane's ports are single bits with bracketed names, which the writers escape. Unescaped, they
# are the bits of the buses that the top's netlist connects.
proc unescaped {file} {
  set channel [open $file]
  set text [string map {{\[} {[} {\]} {]}} [read $channel]]
  close $channel
  file delete $file
  return $text
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.raw
  set channel [open $views/$design.lef w]
  puts -nonewline $channel [unescaped $views/$design.lef.raw]
  close $channel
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

# timing view
# From the final database the view carries the lane's clock tree and extracted wires, so the
# clock pin's insertion delay is in every arc. The budgets need the wires to find the mean clock
# arrival, and the port loads need the wires read again after the constraints.
if {$::env(VIEW_SOURCE) eq "final"} {
  set ::clock_tree_built 1
  read_spef $out/final.spef
  read_sdc $views/$design.views.sdc
  read_spef $out/final.spef
} else {
  read_sdc $views/$design.views.sdc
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
# the lane's own wire from the pin adds to that edge at its loads, measured here with that edge at
# the pin once the model is written.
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

# buses
# The model lists each bit as a pin of its own and the supplies as inputs. Bits are gathered into
# buses, so that the top's netlist links to them, and the supplies are left to the LEF.
set widths [dict create]
set buses [dict create]
set kept {}
set group ""
set pin_name ""
foreach line [split [unescaped $views/${design}_$view.lib.raw] "\n"] {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && [dict exists $input_limits $pin_name]} {
    append line "\n${indent}max_transition : [dict get $input_limits $pin_name];"
  }
  if {$group eq "" && [regexp {^    pin\("(\w+)\[(\d+)\]"\) \{$} $line -> group bit]} {
    if {![dict exists $widths $group] || $bit >= [dict get $widths $group]} {
      dict set widths $group [expr {$bit + 1}]
    }
  } elseif {$group eq "" && [regexp {^    pin\("(VDD|VSS)"\) \{$} $line]} {
    set group supply
  }
  if {$group eq ""} {
    lappend kept $line
    continue
  }
  if {$group ne "supply"} {
    dict lappend buses $group "  $line"
  }
  if {$line eq "    \}"} {
    set group ""
  }
}

set types {}
set groups {}
dict for {name width} $widths {
  lappend types "  type (${name}_bus) {" "    base_type : array;" "    data_type : bit;" \
    "    bit_width : $width;" "    bit_from : [expr {$width - 1}];" "    bit_to : 0;" "    downto : true;" "  }"
  set members [dict get $buses $name]
  regexp {direction : (\w+);} [join $members] -> direction
  lappend groups "    bus($name) {" "      bus_type : ${name}_bus;" "      direction : $direction;" \
    {*}$members "    }"
}
set cell_start [lsearch -glob $kept "  cell (*"]
set cell_end [lsearch -exact -all $kept "  \}"]
set cell_end [lindex $cell_end end]
set kept [linsert $kept $cell_end {*}$groups]
set kept [linsert $kept $cell_start {*}$types]
set channel [open $views/${design}_$view.lib w]
puts -nonewline $channel [join $kept "\n"]
close $channel
