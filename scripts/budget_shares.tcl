# Measures the top's share of every path across a lane's core and test pins, for the one revision
# of the lane budget (mariestad-hj specification, section Lane budgets). It checks nothing: it is
# sourced by scripts/flat_timing.tcl, once the flat design is timed at SS, when FLAT_SHARES names
# the table to write, and it fails when it finds nothing to measure.
#
# The lane's constraints count its port budgets from the mean clock arrival at its registers, so
# the shares are counted from the same reference, taken here per lane from the flat design:
#
#   top share of an input  = latest data arrival at the loads inside the lane of the pin's net
#                            - mean clock arrival at the lane's registers
#   top share of an output = period - setup uncertainty + mean clock arrival at the lane's
#                            registers - required time at the pin net's driver inside the lane
#
# Both include the few um of wire between the lane's pin and its buffer, so they read a little
# above the top's own part. The required time is the driver's arrival plus its setup slack.

set shares_file $::env(FLAT_SHARES)
set shares_period 938.0
set shares_uncertainty 28.0
if {$corner ne "ss"} {
  fail "budget shares are measured at ss, not $corner"
}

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

# shares by lane, bus and side
set shares {}
foreach lane $lanes {
  # mean clock arrival at the lane's registers, for each clock
  set means {}
  foreach clock $clock_ports {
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
      fail "budget shares: $lane has no register clock pins on $clock"
    }
    # An ideal clock (placed netlists) arrives at 0 at every register, whatever the clock pins'
    # arrival property reads.
    dict set means $clock [expr {$tree ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  }

  foreach pin [get_pins $lane/*] {
    set port [string range [get_full_name $pin] [string length $lane/] end]
    if {$port in $clock_ports} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} $port {}]
    # The ring's ports and the last chain's scan pins belong to ring_clk (lane constraints).
    if {[string match ring_* $port] || $port in {{scan_in[3]} {scan_out[3]}}} {
      set clock ring_clk
      set period 10000.0
      set bus ${bus}_ring
    } else {
      set clock clk
      set period $shares_period
    }
    set mean [dict get $means $clock]
    if {[get_property $pin direction] eq "input"} {
      set side in
      set share ""
      foreach load [get_pins -quiet -of_objects [get_nets $lane/$port] -filter "direction == input"] {
        if {[get_property $load is_hierarchical] || ![string match $lane/* [get_full_name $load]]} {
          continue
        }
        set arrival [late_arrival $load]
        if {$arrival ne ""} {
          set value [expr {$arrival - $mean}]
          if {$share eq "" || $value > $share} {
            set share $value
          }
        }
      }
    } else {
      set side out
      set share ""
      foreach driver [get_pins -quiet -of_objects [get_nets $lane/$port] -filter "direction == output"] {
        if {[get_property $driver is_hierarchical]} {
          continue
        }
        set arrival [late_arrival $driver]
        set slack [get_property $driver slack_max]
        if {$arrival ne "" && $slack ne "INF" && abs($slack) < 1e6} {
          set share [expr {$period - $shares_uncertainty + $mean - ($arrival + $slack)}]
        }
      }
    }
    if {$share eq ""} {
      continue
    }
    set key [list $bus $side]
    if {![dict exists $shares $key] || $share > [lindex [dict get $shares $key] 0]} {
      dict set shares $key [list $share [get_full_name $pin] $mean]
    }
  }
}
if {![dict size $shares]} {
  fail "budget shares: no timed path across a lane pin"
}

set channel [open $shares_file w]
puts $channel "bus,side,top_share_ps,worst_pin,lane_mean_clock_ps"
puts "\ntop's share of paths across lane pins, worst over the eight lanes (SS, $mode)"
puts [format "%-20s %-4s %10s   %s" bus side "share (ps)" "worst pin"]
foreach key [lsort [dict keys $shares]] {
  lassign $key bus side
  lassign [dict get $shares $key] share pin mean
  puts $channel [format "%s,%s,%.1f,%s,%.1f" $bus $side $share $pin $mean]
  puts [format "%-20s %-4s %10.1f   %s" $bus $side $share $pin]
}
close $channel
puts "budget shares written to $shares_file"
