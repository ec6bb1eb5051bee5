# Clock skew and insertion delay of one level's database with a built tree, at SS and FF.
# usage: CLOCK_DB=build/hj_lane/cts.odb openroad -no_init -no_splash -exit scripts/clock_report.tcl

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

# Reads one setting of a level from its make file.
proc setting {level name {default ""}} {
  set channel [open [need_file flow/$level.mk]]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  if {[regexp -line "^$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return [string trim [lindex [split $value #] 0]]
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

if {![info exists ::env(CLOCK_DB)]} {
  fail "CLOCK_DB names no database"
}
set database [need_file $::env(CLOCK_DB)]
set spef [file rootname $database].spef

# The level is the database's top cell. Its settings give the flow's corners and libraries.
read_db $database
set level [[ord::get_db_block] getName]
if {$level ni {hj_lane mariestad_hj}} {
  fail "$database holds $level, which is no level of this design"
}
foreach name {VT_LIST MACRO_MASTERS BLOCKS BLOCK_VIEWS DONT_USE SDC_FUNC} {
  set ::env($name) [setting $level $name]
}
set ::env(DESIGN) $level
set ::env(OUT) [file dirname $database]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
source flow/setup.tcl

# parasitics
# An extracted database brings its SPEF. Before extraction the wires are estimated from the
# placement as in the flow, with clock wires on M5.
if {[file exists $spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  puts "clock report: $level, $database, parasitics $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock report: $level, $database, parasitics estimated from placement"
}
set ::clock_tree_built 1
read_sdc [need_file $::env(SDC_FUNC)]
set_propagated_clock [all_clocks]

# tree
# A leaf net of a built tree drives a few dozen clock pins, and an ideal clock net drives them all.
set tree_leaf_limit 64
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
if {![dict size $sinks]} {
  fail "no register clock pins"
}
set largest [tcl::mathfunc::max {*}[dict values $sinks]]
if {$largest > $tree_leaf_limit} {
  fail "no clock tree: one net drives $largest clock pins, more than $tree_leaf_limit"
}
puts "tree: [dict size $sinks] leaf nets, at most $largest clock pins on one"

# registers on port paths
# Clock ports and scan_en, which case analysis holds, are left out.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk scan_en}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $end startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![dict size $port_registers]} {
  fail "no register on a port path"
}

# latencies
# Each register's latency is the midpoint of its early and late clock arrival, as sign-off
# takes it. Macros (SRAMs in the lane, lanes at the top) are left out of the mean and shown apart.
set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]
set macro_pins {}
foreach master $macros {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend macro_pins $pin
    }
  }
}

set failed 0
foreach corner {ss ff} {
  puts ""
  puts "== corner $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  foreach clock {clk ring_clk} {
    if {![dict exists $latencies $clock]} {
      fail "$clock reaches no register"
    }
    set values {}
    set at_ports {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners $corner]} {
        fail "$clock has no latency at $corner for [get_full_name $pin]"
      }
      set time [dict get $corners $corner]
      lappend values $time
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend at_ports [list $time [get_full_name $pin]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %s: %d registers, latency min %s max %s mean %s ps" $clock $corner [llength $values] \
      [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] [ps $mean]]

    # Sign-off holds registers on port paths within 5% of the period or 30 ps of the mean on
    # ASAP7. The larger of the two is the limit here, and an offset beyond 30 ps is noted.
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set worst {0 ""}
    foreach item $at_ports {
      set offset [expr {abs([sta::time_sta_ui [lindex $item 0]] - [sta::time_sta_ui $mean])}]
      if {$offset > [lindex $worst 0]} {
        set worst [list $offset [lindex $item 1]]
      }
    }
    set verdict [expr {[lindex $worst 0] <= $limit ? "PASS" : "FAIL"}]
    set note [expr {$verdict eq "PASS" && [lindex $worst 0] > 30.0 ? ", more than 30 ps" : ""}]
    puts [format "%s %s %s: %d registers on port paths, worst %.1f ps from the mean (%s), limit %.1f ps%s" \
      $verdict $clock $corner [llength $at_ports] {*}$worst $limit $note]
    if {$verdict eq "FAIL"} {
      incr failed
    }
  }

  foreach pin $macro_pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set clocks [dict keys $arrival]
    if {![llength $clocks]} {
      puts "  [get_full_name $pin]: no clock arrives"
      continue
    }
    foreach clock $clocks {
      puts [format "  %s (%s): latency %s ps" [get_full_name $pin] $clock [ps [dict get $arrival $clock $corner]]]
    }
  }
}

if {$failed} {
  puts "clock report $level: FAIL"
  exit 1
}
puts "clock report $level: PASS"
exit 0
