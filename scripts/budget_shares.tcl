# The top's share at every lane pin against the lane's frozen budget (mariestad-hj specification,
# section Lane budgets). Sourced by scripts/flat_timing.tcl at SS, which measures, writes and
# compares. Alone it compares a table written before: tclsh scripts/budget_shares.tcl SHARES [SDC]
#
# The budgets are read from the lane's own SDC, whose delays count from the mean clock arrival at
# the lane's registers, so the shares count from the same point, taken per lane in the flat design:
#
#   top share of an input  = latest data arrival at the loads inside the lane of the pin's net
#                            - mean clock arrival at the lane's registers
#   top share of an output = period - setup uncertainty + mean clock arrival at the lane's
#                            registers - required time at the pin net's driver inside the lane
#
# Both include the few um of wire between the lane's pin and its buffer, so they read a little
# above the top's own part.

if {[info commands fail] eq ""} {
  proc fail {text} {
    puts "FAIL: $text"
    exit 1
  }
}

# lane SDC
# The SDC is run in a safe interpreter in which each command it uses records what it sets. A
# command that is not listed stops the comparison, so that a new kind of constraint is seen.
proc sdc_ports {args} {
  set found {}
  foreach pattern [concat {*}[lsearch -all -inline -not -exact $args -quiet]] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set hits {}
    dict for {port side} $::sdc_state(ports) {
      if {[string match $glob $port] || [string match $glob [regsub {\[[0-9]+\]$} $port {}]]} {
        lappend hits port:$port
      }
    }
    # A pattern that matches no lane pin stays as a marker: a clock's source may, a budget may not.
    lappend found {*}[expr {[llength $hits] ? $hits : [list "?$pattern"]}]
  }
  return $found
}

proc sdc_pins_of {command objects} {
  set pins {}
  foreach object $objects {
    if {[string index $object 0] eq "?"} {
      error "$command: [string range $object 1 end] matches no lane pin"
    }
    if {![string match port:* $object]} {
      error "$command: $object is no lane pin"
    }
    lappend pins [string range $object 5 end]
  }
  return $pins
}

proc sdc_create_clock {args} {
  set name ""
  set period ""
  set sources {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -name {set name [lindex $args [incr index]]}
      -period {set period [lindex $args [incr index]]}
      -waveform {incr index}
      -add {}
      default {lappend sources {*}[lmap object $word {regsub {^(\?|port:)} $object {}}]}
    }
  }
  if {![string is double -strict $period]} {
    error "create_clock without a period"
  }
  if {$name eq ""} {
    set name [lindex $sources 0]
  }
  dict set ::sdc_state(clocks) $name [dict create period $period uncertainty 0.0]
  lappend ::sdc_state(clock_ports) {*}$sources
  return $name
}

proc sdc_clocks {patterns} {
  set found {}
  foreach pattern [concat {*}$patterns] {
    set hits [lsearch -all -inline -glob [dict keys $::sdc_state(clocks)] $pattern]
    if {![llength $hits]} {
      error "get_clocks: no clock $pattern"
    }
    lappend found {*}$hits
  }
  return $found
}

proc sdc_set_clock_uncertainty {args} {
  set setup 1
  set words {}
  foreach word $args {
    switch -- $word {
      -setup {}
      -hold {set setup 0}
      default {lappend words $word}
    }
  }
  lassign $words value clocks
  if {$setup} {
    foreach clock $clocks {
      dict set ::sdc_state(clocks) $clock uncertainty $value
    }
  }
}

proc sdc_set_case_analysis {value objects} {
  foreach pin [sdc_pins_of set_case_analysis $objects] {
    dict set ::sdc_state(held) $pin $value
  }
}

proc sdc_delay {side args} {
  set clock ""
  set sides {max min}
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[string is double -strict $word]} {
      lappend words $word
      continue
    }
    switch -- $word {
      -clock {set clock [lindex $args [incr index]]}
      -reference_pin {incr index}
      -max {set sides max}
      -min {set sides min}
      -add_delay - -rise - -fall {}
      default {
        if {[string index $word 0] eq "-"} {
          error "set_${side}put_delay $word is not read by the budget comparison"
        }
        lappend words $word
      }
    }
  }
  lassign $words value objects
  if {![dict exists $::sdc_state(clocks) $clock]} {
    error "set_${side}put_delay without a defined -clock"
  }
  if {"max" ni $sides} {
    return
  }
  foreach pin [sdc_pins_of set_${side}put_delay $objects] {
    if {[dict get $::sdc_state(ports) $pin] ne $side} {
      error "set_${side}put_delay on $pin, which is no ${side}put"
    }
    if {[dict exists $::sdc_state(budgets) $pin]
        && [lindex [dict get $::sdc_state(budgets) $pin] 0] ne $clock} {
      error "$pin has budgets on two clocks"
    }
    dict set ::sdc_state(budgets) $pin [list $clock $value]
  }
}

# Exceptions in the lane SDC may name clocks, never lane pins, or a budget would mean less than it says.
proc sdc_exception {command args} {
  foreach word [concat {*}$args] {
    if {[string match port:* $word] || [string index $word 0] eq "?"} {
      error "$command names the lane pin [regsub {^(\?|port:)} $word {}]"
    }
  }
}

# Returns {clocks budgets held clock_ports}: clocks as {name {period P uncertainty U}}, budgets as
# {pin {clock max_delay}}, both in the SDC's units (ps). ports is {pin in|out} for the lane's pins.
proc lane_budgets {sdc ports} {
  array set ::sdc_state [list ports $ports clocks {} budgets {} held {} clock_ports {}]
  set reader [interp create -safe]
  interp alias $reader create_clock {} sdc_create_clock
  interp alias $reader set_clock_uncertainty {} sdc_set_clock_uncertainty
  interp alias $reader set_case_analysis {} sdc_set_case_analysis
  interp alias $reader get_ports {} sdc_ports
  interp alias $reader get_clocks {} sdc_clocks
  interp alias $reader all_clocks {} apply {{} {dict keys $::sdc_state(clocks)}}
  interp alias $reader all_inputs {} apply {{} {lmap port [dict keys [dict filter $::sdc_state(ports) value in]] {string cat port: $port}}}
  interp alias $reader all_outputs {} apply {{} {lmap port [dict keys [dict filter $::sdc_state(ports) value out]] {string cat port: $port}}}
  interp alias $reader at_mean_arrival {} apply {{clock} {list -clock [sdc_clocks $clock]}}
  interp alias $reader set_input_delay {} sdc_delay in
  interp alias $reader set_output_delay {} sdc_delay out
  interp alias $reader set_max_delay {} sdc_exception set_max_delay
  interp alias $reader set_false_path {} sdc_exception set_false_path
  foreach command {set_driving_cell set_load set_timing_derate get_lib_cells} {
    interp alias $reader $command {} apply {{args} {}}
  }
  # The signoff helper gives at_mean_arrival, which is read here as the budget's clock.
  interp alias $reader source {} apply {{file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "source $file"
    }
  }}

  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[catch {interp eval $reader $text} message]} {
    interp delete $reader
    fail "lane budgets: $sdc: $message"
  }
  interp delete $reader
  if {![dict size $::sdc_state(budgets)]} {
    fail "lane budgets: $sdc sets no input or output delay"
  }
  return [list $::sdc_state(clocks) $::sdc_state(budgets) $::sdc_state(held) $::sdc_state(clock_ports)]
}

# shares table
set shares_header "lane,pin,side,clock,mean_clock_ps,top_share_ps"

proc read_shares {path} {
  if {![file readable $path]} {
    fail "lane budgets: no shares table $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne $::shares_header} {
    fail "lane budgets: $path: line 1 is not '$::shares_header'"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields lane pin side clock mean share
    if {[llength $fields] != 6 || $lane eq "" || $pin eq "" || $side ni {in out} || $clock eq ""
        || ![regexp {^-?[0-9]+(\.[0-9]+)?$} $mean]
        || !([regexp {^-?[0-9]+(\.[0-9]+)?$} $share] || $share eq "none")} {
      fail "lane budgets: $path: line $number unreadable: '$line'"
    }
    if {[dict exists $rows $lane $pin]} {
      fail "lane budgets: $path: line $number: $lane/$pin again"
    }
    dict set rows $lane $pin [list $side $clock $share]
  }
  if {![dict size $rows]} {
    fail "lane budgets: $path has no rows"
  }
  return $rows
}

proc lookup {dictionary default args} {
  return [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : $default}]
}

# The worse of two entries of a group: no path, then the larger share, then held.
proc worse {one other} {
  if {"none" in [list $one $other]} {
    return none
  }
  set numbers [lsearch -all -inline -regexp [list $one $other] {^-?[0-9.]+$}]
  if {[llength $numbers]} {
    return [tcl::mathfunc::max {*}$numbers]
  }
  return [expr {$one eq "" ? $other : $one}]
}

proc show_ps {value} {
  return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]
}

# Compares every row with its budget. Prints a line for each pin over its budget or without a
# timed path, and the worst share of each pin group in each lane. Returns the number of misses.
proc compare_shares {path sdc {lanes {}}} {
  set rows [read_shares $path]
  if {![llength $lanes]} {
    set lanes [dict keys $rows]
  }
  set pins [lsort -dictionary [dict keys [dict get $rows [lindex $lanes 0]]]]
  foreach lane $lanes {
    if {![dict exists $rows $lane]} {
      fail "lane budgets: $path has no rows for $lane"
    }
    if {[lsort -dictionary [dict keys [dict get $rows $lane]]] ne $pins} {
      fail "lane budgets: $path lists other pins for $lane than for [lindex $lanes 0]"
    }
  }
  if {[llength [dict keys $rows]] != [llength $lanes]} {
    fail "lane budgets: $path has rows for [lsort [dict keys $rows]], not for $lanes"
  }
  set ports {}
  foreach pin $pins {
    dict set ports $pin [lindex [dict get $rows [lindex $lanes 0] $pin] 0]
  }
  lassign [lane_budgets $sdc $ports] clocks budgets held clock_ports

  set misses {}
  set held_pins {}
  set groups {}
  foreach pin $pins {
    if {$pin in $clock_ports} {
      fail "lane budgets: $path lists the clock pin $pin"
    }
    if {![dict exists $budgets $pin]} {
      fail "lane budgets: $sdc gives $pin no budget"
    }
    lassign [dict get $budgets $pin] clock budget
    set group [list [regsub {\[[0-9]+\]$} $pin {}] [dict get $ports $pin] $clock]
    dict set groups $group budgets [lsort -real -unique [concat [lookup $groups {} $group budgets] $budget]]
    foreach lane $lanes {
      lassign [dict get $rows $lane $pin] side row_clock share
      if {$side ne [dict get $ports $pin] || $row_clock ne $clock} {
        fail "lane budgets: $path gives $lane/$pin $side on $row_clock, the SDC [dict get $ports $pin] on $clock"
      }
      if {$share eq "none" && [dict exists $held $pin]} {
        # A pin that the lane holds constant in this mode has no path and needs none.
        lappend held_pins $lane/$pin
        set share held
      } elseif {$share eq "none"} {
        lappend misses [format "NO PATH %s/%s: %s on %s, no timed path %s the top, so its budget of %s ps is not shown to hold" \
          $lane $pin $side $clock [expr {$side eq "in" ? "from" : "into"}] $budget]
      } elseif {$share > $budget} {
        lappend misses [format "OVER %s/%s: %s on %s, top's share %.1f ps, budget %s ps, %.1f ps over" \
          $lane $pin $side $clock $share $budget [expr {$share - $budget}]]
      }
      dict set groups $group $lane [worse [lookup $groups "" $group $lane] $share]
      if {[string is double -strict $share]} {
        dict set groups $group margin [expr {min([lookup $groups Inf $group margin], $budget - $share)}]
      }
    }
  }

  puts "\nlane budgets: the top's share at each lane pin, worst per group and lane (ps), against $sdc"
  set format "%-16s %-4s %-9s %7s[string repeat { %8s} [llength $lanes]] %8s"
  puts [format $format group side clock budget {*}$lanes margin]
  foreach group [lsort -index 2 [lsort -index 1 [lsort -index 0 [dict keys $groups]]]] {
    set cells [lmap lane $lanes {show_ps [dict get $groups $group $lane]}]
    set margin [show_ps [lookup $groups - $group margin]]
    puts [format $format {*}$group [join [dict get $groups $group budgets] /] {*}$cells $margin]
  }
  if {[llength $held_pins]} {
    puts "held constant by the lane SDC, so no path: [llength $held_pins] pins ([join [lsort -unique [lmap name $held_pins {regsub {^[^/]*/} $name {}}]] {, }])"
  }
  foreach line $misses {
    puts $line
  }
  set count [expr {[llength $pins] * [llength $lanes] - [llength $held_pins]}]
  if {[llength $misses]} {
    puts "lane budgets: FAIL, [llength $misses] of $count pins over their budget or without a timed path"
  } else {
    puts "lane budgets: PASS, $count pins within their budget"
  }
  return [llength $misses]
}

# alone: compare a table written before
if {![info exists lanes]} {
  if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: tclsh scripts/budget_shares.tcl SHARES \[SDC\]"
  }
  lassign $argv shares_file lane_sdc
  if {$lane_sdc eq ""} {
    set lane_sdc constraints/hj_lane.func.sdc
  }
  if {![file readable $lane_sdc]} {
    fail "lane budgets: no SDC $lane_sdc"
  }
  exit [expr {[compare_shares $shares_file $lane_sdc] ? 1 : 0}]
}

# in the flat run: measure, write and compare
if {$corner ne "ss"} {
  fail "lane budgets are measured at ss, not $corner"
}
set lane_sdc [need_file constraints/hj_lane.$mode.sdc]
set shares_file [expr {[info exists ::env(FLAT_SHARES)] && $::env(FLAT_SHARES) ne "" ? $::env(FLAT_SHARES) : "$work/shares.csv"}]

set lane_ports {}
foreach pin [get_pins [lindex $lanes 0]/*] {
  set port [string range [get_full_name $pin] [string length [lindex $lanes 0]/] end]
  dict set lane_ports $port [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
}
lassign [lane_budgets $lane_sdc $lane_ports] sdc_clocks sdc_budgets sdc_held sdc_clock_ports

proc late_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {$time ne "" && $time ne "INF" && $time ne "-INF" && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

proc early_required {pin} {
  set times {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $arrival ne "" && abs($arrival) < 1e6} {
      lappend times [expr {$arrival + $slack}]
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

set channel [open $shares_file w]
puts $channel $shares_header
foreach lane $lanes {
  # mean clock arrival at the lane's registers
  set means {}
  foreach clock [lsort -unique [lmap {pin budget} $sdc_budgets {lindex $budget 0}]] {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match $lane/* [get_full_name $pin]]} {
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && abs($time) < 1e6} {
          lappend arrivals $time
        }
      }
    }
    if {![llength $arrivals]} {
      fail "lane budgets: $lane has no register clock pins on $clock"
    }
    # An ideal clock (placed netlists) arrives at 0 at every register, whatever the clock pins'
    # arrival property reads.
    dict set means $clock [expr {$tree ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  }

  dict for {port side} $lane_ports {
    if {$port in $sdc_clock_ports} {
      continue
    }
    set clock -
    set mean 0.0
    set share ""
    if {[dict exists $sdc_budgets $port]} {
      set clock [lindex [dict get $sdc_budgets $port] 0]
      set mean [dict get $means $clock]
      set net [get_nets $lane/$port]
      if {$side eq "in"} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[get_property $load is_hierarchical] || ![string match $lane/* [get_full_name $load]]} {
            continue
          }
          set arrival [late_arrival $load]
          if {$arrival ne "" && ($share eq "" || $arrival - $mean > $share)} {
            set share [expr {$arrival - $mean}]
          }
        }
      } else {
        set limit [expr {[dict get $sdc_clocks $clock period] - [dict get $sdc_clocks $clock uncertainty]}]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {[get_property $driver is_hierarchical]} {
            continue
          }
          set required [early_required $driver]
          if {$required ne "" && ($share eq "" || $limit + $mean - $required > $share)} {
            set share [expr {$limit + $mean - $required}]
          }
        }
      }
    }
    puts $channel [format "%s,%s,%s,%s,%.1f,%s" $lane $port $side $clock $mean \
      [expr {$share eq "" ? "none" : [format %.1f $share]}]]
  }
}
close $channel
puts "\nlane budgets: shares written to $shares_file"
set budget_misses [compare_shares $shares_file $lane_sdc $lanes]
