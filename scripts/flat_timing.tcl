# Flat timing of the top with all eight lanes, one corner and mode a session. Run by scripts/flat_timing.sh.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stage $::env(FLAT_STAGE)
set build $::env(FLAT_BUILD)
set work $::env(FLAT_WORK)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set sram_master fakeram_256x64
set sram_count 40
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set clock_ports {clk ring_clk}
# A leaf net of a built tree drives a few dozen clock pins. More on one net means an ideal clock.
set tree_leaf_limit 64

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path does not exist"
  }
  return $path
}

# The lane's netlist has one port a bit, named like a bus bit (tup_key[5]), while the top connects
# buses to it and the SPEF names bus bits. The lane's bit ports are joined back into buses.
proc bus_lane_ports {lane_netlist out_netlist} {
  set channel [open $lane_netlist]
  set text [read $channel]
  close $channel
  if {![regexp -indices {module\s+hj_lane\s*\(([^;]*)\);} $text -> header_range]} {
    fail "$lane_netlist has no module hj_lane"
  }

  # port list
  set widths {}
  set ports {}
  foreach item [split [string range $text {*}$header_range] ,] {
    set item [string trim $item]
    if {[regexp {^\\([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$} $item -> base bit]} {
      dict lappend widths $base $bit
      set item $base
    }
    if {$item ni $ports} {
      lappend ports $item
    }
  }
  dict for {base bits} $widths {
    set sorted [lsort -integer -unique $bits]
    if {[llength $sorted] != [llength $bits] || [lindex $sorted 0] != 0 || [lindex $sorted end] != [llength $bits] - 1} {
      fail "lane port $base has bits $sorted, not 0 to [expr {[llength $bits] - 1}]"
    }
  }
  if {![dict size $widths]} {
    # the lane's ports are buses already: the netlist is read as it is
    set channel [open $out_netlist w]
    puts -nonewline $channel $text
    close $channel
    return {}
  }

  # declarations and references
  set buses [join [dict keys $widths] |]
  set declaration [string map [list BUSES $buses] {^\s*(input|output|inout|wire)\s+\\(BUSES)\[[0-9]+\]\s*;\s*$}]
  set reference [string map [list BUSES $buses] {\\(BUSES)\[([0-9]+)\] }]
  set body {}
  set declared {}
  foreach line [split [string range $text [expr {[lindex $header_range 1] + 1}] end] \n] {
    if {[regexp $declaration $line -> kind base]} {
      if {$kind ne "wire" && $base ni $declared} {
        set msb [expr {[llength [dict get $widths $base]] - 1}]
        lappend body "  $kind [format {[%d:0]} $msb] $base;"
        lappend declared $base
      }
      continue
    }
    lappend body [regsub -all $reference $line {\1[\2] }]
  }
  set channel [open $out_netlist w]
  puts $channel "[string range $text 0 [expr {[lindex $header_range 0] - 1}]][join $ports {, }][join $body \n]"
  close $channel
  return [dict keys $widths]
}

# The lane's SPEF may name those ports as escaped names (tup_key\[5\]), which are bus bits now.
proc bus_spef_ports {spef out_spef buses} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {[llength $buses]} {
    set escaped [string map [list BUSES [join $buses |]] {(^|[\s*])(BUSES)\\\[([0-9]+)\\\]}]
    set text [regsub -all -line $escaped $text {\1\2[\3]}]
  }
  set channel [open $out_spef w]
  puts -nonewline $channel $text
  close $channel
  return $out_spef
}

# Worst slack over pins, as {slack pin}; INF where no path is timed.
proc worst_of {pins side} {
  set worst [list INF ""]
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF" && ([lindex $worst 0] eq "INF" || $slack < [lindex $worst 0])} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

proc show {slack} {
  return [expr {$slack eq "INF" ? "none" : [format %.1f $slack]}]
}

# inputs
if {$corner ni {ss ff}} {
  fail "corner $corner: ss or ff"
}
if {$mode ni {func shift}} {
  fail "mode $mode: func or shift"
}
set tag [string toupper $corner]
set top_netlist [need_file $build/mariestad_hj/$stage.v]
set lane_netlist [need_file $build/hj_lane/$stage.v]
set sdc [need_file constraints/mariestad_hj.$mode.sdc]
set top_spef $build/mariestad_hj/$stage.spef
set lane_spef $build/hj_lane/$stage.spef
puts "flat timing: corner $corner, mode $mode, netlists $top_netlist and $lane_netlist"

# libraries
# The threshold voltages are those of either level's settings, as the flow reads them.
set vt_list {}
foreach level {hj_lane mariestad_hj} {
  set channel [open [need_file flow/$level.mk]]
  if {![regexp -line {^VT_LIST\s*\??=\s*([^#]*)} [read $channel] -> values]} {
    fail "flow/$level.mk sets no VT_LIST"
  }
  close $channel
  set vt_list [lsort -unique [concat $vt_list $values]]
}

# Standard cells first, because the first library read sets the units (ps and fF). The SRAM has
# a typical view only, which serves both corners.
foreach vt $vt_list {
  read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz]
  read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
}
read_liberty [need_file $lib_dir/$sram_master.lib]

# netlists
file mkdir $work
set linked_lane $work/hj_lane.$stage.buses.v
set buses [bus_lane_ports $lane_netlist $linked_lane]
puts "netlist: [llength $buses] bit-blasted lane ports joined into buses in $linked_lane"
sta::redirect_string_begin
read_verilog $top_netlist
read_verilog $linked_lane
set linked [link_design mariestad_hj]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} {
  fail "link_design mariestad_hj"
}
# Only physical cells (taps) may stay black boxes.
foreach line [split $link_log \n] {
  if {[regexp {not found} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    fail "link: $line"
  }
}

# Every lane must be there with every pin connected, or the flat run times a different design.
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {$instance eq "" || [get_property $instance ref_name] ne "hj_lane"} {
    fail "no hj_lane instance $lane"
  }
  set open {}
  foreach pin [get_pins $lane/*] {
    if {[catch {get_nets -of_objects $pin} net] || $net eq ""} {
      lappend open [get_full_name $pin]
    }
  }
  if {[llength $open]} {
    fail "$lane has [llength $open] unconnected pins: [lrange $open 0 4]"
  }
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAM instances, not $sram_count"
}
puts "cells: [llength [get_cells -hierarchical *]] instances, [llength $srams] SRAMs"

# parasitics
# Both levels are extracted or neither is. Without them every net is timed by its pin loads alone.
set estimate 0
if {[file exists $top_spef] && [file exists $lane_spef]} {
  read_spef $top_spef
  set lane_spef_read [bus_spef_ports $lane_spef $work/hj_lane.$stage.buses.spef $buses]
  foreach lane $lanes {
    read_spef -path $lane $lane_spef_read
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts "parasitics: $top_spef, $lane_spef for each lane"
  puts [string trim $annotation]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "no count of unannotated drivers in report_parasitic_annotation"
  }
  # Every loaded net must be annotated. A driver whose net has no load needs no parasitics.
  if {$unannotated + $partial > 0} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set missing {}
    foreach name [split $listing \n] {
      set name [string trim $name]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net]]} {
        lappend missing $name
      }
    }
    puts "unannotated drivers without loads: [expr {$unannotated + $partial - [llength $missing]}]"
    if {[llength $missing]} {
      fail "[llength $missing] loaded nets without parasitics, driven by [lrange $missing 0 4]"
    }
  }
} elseif {[file exists $top_spef] || [file exists $lane_spef]} {
  fail "parasitics of one level only: top [file exists $top_spef], lane [file exists $lane_spef]"
} else {
  set estimate 1
  puts "parasitics: none (estimate)"
}

# clock tree
# The clocks are propagated once every clock pin hangs on a small leaf net. Then the budgets of
# the SDC count from the mean arrival, as after the tree in the flow.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
if {![dict size $sinks]} {
  fail "no register clock pins"
}
set largest [tcl::mathfunc::max {*}[dict values $sinks]]
set tree [expr {$largest <= $tree_leaf_limit}]
if {$tree} {
  set ::clock_tree_built 1
  puts "clocks: propagated, tree built (largest leaf net $largest clock pins)"
} else {
  set ::clock_tree_built 0
  puts "clocks: ideal, no tree (one net drives $largest clock pins)"
  if {$stage eq "final"} {
    fail "the final netlists have no clock tree"
  }
}

# constraints
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
if {[regexp -line {^.*(not found|matches nothing|no matching).*$} $sdc_log line]} {
  fail "$sdc: $line"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
foreach clock $clock_ports {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$sdc defines no clock $clock"
  }
}

# derates
# 5% on cells and nets, early and late, and 10% on the SRAMs, which have a typical view only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# lane boundaries
# Paths into a lane are those through the loads inside it of a net at an input pin, and paths
# out of a lane those through the loads at the top of a net at an output pin. Clock pins carry no
# data paths. Test pins go straight to top ports, so their paths are port paths and are shown
# apart from the register-to-register crossings.
set sides [expr {$corner eq "ss" ? {max min} : {min}}]
set failed 0
set worst_crossing {}
puts ""
puts [format "%-8s %10s %10s %10s %10s   %s" lane "setup in" "setup out" "hold in" "hold out" "worst pins"]
set test_loads {}
foreach lane $lanes {
  set inside {}
  set outside {}
  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    if {$port in $clock_ports} {
      continue
    }
    set test [string match scan_* $port]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets $lane/$port]
    } else {
      set net [get_nets -of_objects $pin]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      if {$test} {
        lappend test_loads $load
      } elseif {[string match $lane/* [get_full_name $load]]} {
        lappend inside $load
      } else {
        lappend outside $load
      }
    }
  }
  if {![llength $inside] || ![llength $outside]} {
    fail "$lane: [llength $inside] loads inside, [llength $outside] at the top"
  }

  set cells {}
  set notes {}
  foreach side {max min} {
    foreach loads [list $inside $outside] {
      if {$side ni $sides} {
        lappend cells "-"
        continue
      }
      lassign [worst_of $loads $side] slack pin
      lappend cells [show $slack]
      if {$slack eq "INF"} {
        continue
      }
      if {$slack < 0} {
        incr failed
      }
      if {![dict exists $worst_crossing $side] || $slack < [lindex [dict get $worst_crossing $side] 0]} {
        dict set worst_crossing $side [list $slack $pin]
      }
      if {![dict exists $notes $side] || $slack < [lindex [dict get $notes $side] 0]} {
        dict set notes $side [list $slack [get_full_name $pin]]
      }
    }
  }
  puts [format "%-8s %10s %10s %10s %10s   %s" $lane {*}$cells [join [lmap {side note} $notes {lindex $note 1}] ", "]]
}

set cells {}
foreach side {max min} {
  if {$side in $sides} {
    lassign [worst_of $test_loads $side] slack pin
    lappend cells [show $slack]
    if {$slack ne "INF" && $slack < 0} {
      incr failed
    }
  } else {
    lappend cells "-"
  }
}
puts [format "test pins of all lanes (scan_en, scan_in, scan_out), port paths: setup %s, hold %s ps" {*}$cells]

# whole design
# Each endpoint under 0 counts as a miss, and the first 20 are listed with their start points, so
# that a miss behind the worst path is seen too (top-16 reported only its worst path).
proc list_misses {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max 0]
  set lines {}
  foreach end $ends {
    lappend lines [format "  %s miss: %s to %s, %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack]]
  }
  puts "[llength $ends] endpoints under 0"
  if {[llength $lines]} {
    puts [join [lrange $lines 0 19] \n]
  }
  # a negative worst slack with no endpoint listed is still a miss
  return [expr {max([llength $ends], 1)}]
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts ""
if {"max" in $sides} {
  puts [format "worst setup slack, whole design: %.1f ps" $setup_slack]
  if {$setup_slack < 0} {
    incr failed [list_misses max]
  }
} else {
  puts "setup: not judged at $corner"
}
puts [format "worst hold slack, whole design: %.1f ps" $hold_slack]
if {$hold_slack < 0} {
  incr failed [list_misses min]
}

# electrical across the hierarchy
# The lane's view carries no wire of its own, so the edge that the top brings to a lane input is
# seen at the cells behind it only here: in top-13 ring_rst_n reached four lanes with edges over
# 3 ns, which neither level's sign-off read. Every pin's slew and capacitance is held to its
# library's limit, the lanes' cells included.
proc worst_check {option} {
  sta::redirect_string_begin
  report_check_types $option -digits 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $text -> pin limit value slack]} {
    fail "report_check_types $option: no worst pin in [string trim $text]"
  }
  return [list $pin $limit $value $slack]
}
puts ""
foreach {option name} {-max_slew slew -max_capacitance capacitance} {
  lassign [worst_check $option] pin limit value slack
  sta::redirect_string_begin
  report_check_types $option -violators -digits 1
  set listing [sta::redirect_string_end]
  set misses [regexp -all -line {\(VIOLATED\)$} $listing]
  puts [format "worst %s, whole design: %s %s against %s (slack %s), %d pins over the limit" $name $pin $value $limit $slack $misses]
  if {$slack < 0} {
    if {!$misses} {
      fail "report_check_types $option: worst slack $slack but no violator listed"
    }
    incr failed $misses
    set lines [lrange [lsearch -all -inline -regexp [split $listing \n] {\(VIOLATED\)$}] 0 19]
    puts "  [join $lines "\n  "]"
  }
}

# worst paths
set names {max setup min hold}
foreach {side slack} [list max $setup_slack min $hold_slack] {
  if {$side in $sides && $slack < 0} {
    puts "\nworst [dict get $names $side] path, whole design"
    report_checks -path_delay $side -format full -digits 1
  }
}
dict for {side worst} $worst_crossing {
  puts "\nworst [dict get $names $side] path across a lane boundary"
  report_checks -path_delay $side -through [lindex $worst 1] -format full -digits 1
}

# lane budgets
# At SS the top's share at every lane pin is held to the lane's budget in its own SDC
# (scripts/budget_shares.tcl), and written to FLAT_SHARES or the work folder.
set budget_misses 0
if {$corner eq "ss"} {
  source scripts/budget_shares.tcl
} else {
  puts "\nlane budgets: setup budgets, compared at ss only"
}

set label [expr {$estimate ? " (ESTIMATE: no parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks)" : ""}]
# Timing and the lane budgets get a verdict each; the run fails on either.
set timing_verdict [expr {$failed ? "FAIL, $failed negative slacks or electrical misses" : "PASS"}]
set budget_verdict [expr {$corner ne "ss" ? "not compared at $corner" :
  ($budget_misses ? "FAIL, $budget_misses lane pins over their budget or without a timed path" : "PASS")}]
puts "flat timing $corner $mode: timing $timing_verdict; lane budgets $budget_verdict$label"
if {$failed || $budget_misses} {
  puts "flat timing $corner $mode: FAIL$label"
  exit 1
}
puts "flat timing $corner $mode: PASS$label"
exit 0
