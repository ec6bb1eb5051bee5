source flow/setup.tcl
source flow/report.tcl
load_checkpoint gplace

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)

# Finds a port by its bus name, whichever way the database escapes the brackets.
proc find_port {base index} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq "$base\[$index\]"} {
      return $bterm
    }
  }
  error "no port $base\[$index\]"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Takes the member of a placed list nearest to a point out of the list.
proc take_nearest {listname point {excluded ""}} {
  upvar $listname placed
  set best -1
  set best_distance 1e30
  set index 0
  foreach member $placed {
    set distance [expr {abs([lindex $member 1] - [lindex $point 0]) \
      + abs([lindex $member 2] - [lindex $point 1])}]
    if {$distance < $best_distance && \
        ($excluded eq "" || ![string match $excluded [[lindex $member 0] getName]])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop left to end a chain"
  }
  set member [lindex $placed $best]
  set placed [lreplace $placed $best $best]
  return [lindex $member 0]
}

# scan flops by clock
# A chain never changes clock, so it needs no lockup latch. Each clock gets chains in proportion
# to its flops, at least one.
set total 0
set domains {}
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops]} {
    lappend domains [list [get_name $clock] $flops]
    incr total [llength $flops]
  }
}
set domains [lsort -decreasing -command {apply {{a b} {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $domains]
set shares {}
set assigned 0
foreach domain [lrange $domains 1 end] {
  set share [expr {max(1, round(double($chain_count) * [llength [lindex $domain 1]] / $total))}]
  lappend shares $share
  incr assigned $share
}
set shares [linsert $shares 0 [expr {$chain_count - $assigned}]]
if {[lindex $shares 0] < 1} {
  error "$chain_count chains are too few for [llength $domains] clocks"
}

# The constraints budget the last chain's ports against ring_clk, so that clock must take it.
if {[lindex $domains end 0] ne "ring_clk" || [lindex $shares end] != 1} {
  error "the last chain is not the only ring_clk chain"
}

# chains by location
# Each chain starts and ends at the flops of its clock nearest to its scan ports, so the port
# paths stay short in func, where they have half a core period. Between them, a clock's other
# flops are cut into vertical stripes of equal count, west to east, one a chain, and each stripe
# runs north from the south edge through bands of one power strap pitch, alternating direction.
# The long hops to and from a stripe are flop to flop and have a whole period.
set band $::env(PDN_M6_PITCH)
set chains {}
set index $first_port
foreach domain $domains share $shares {
  lassign $domain clock flops
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[center $inst]]
  }

  set heads {}
  set tails {}
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set port [expr {$index + $stripe}]
    lappend heads [take_nearest placed [port_point [find_port scan_in $port]]]

    # A synchronizer's first stage must not end a chain, or the scan output would carry a
    # metastable value.
    lappend tails [take_nearest placed [port_point [find_port scan_out $port]] $::env(SYNC_FIRST_STAGE)]
  }

  set placed [lsort -real -index 1 $placed]
  set length [expr {int(ceil(double([llength $placed]) / $share))}]
  if {$length + 2 > $::env(SCAN_MAX_LENGTH)} {
    error "chains of $clock hold [expr {$length + 2}] flops, over $::env(SCAN_MAX_LENGTH)"
  }
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set members [lrange $placed [expr {$stripe * $length}] [expr {($stripe + 1) * $length - 1}]]
    set bands [dict create]
    foreach member $members {
      dict lappend bands [expr {int([lindex $member 2] / $band)}] $member
    }
    set order [list [lindex $heads $stripe]]
    set flip 0
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach member $row {
        lappend order [lindex $member 0]
      }
    }
    lappend order [lindex $tails $stripe]
    lappend chains [list $clock $order]
  }
  incr index $share
}

# stitching
set vt [lindex $::env(VT_LIST) 0]
set report [open $out/reports/scan_chains.txt w]
set index $first_port
foreach chain $chains {
  lassign $chain clock order

  # scan input, with a buffer at the port
  set scan_in [find_port scan_in $index]
  set port_box [[lindex [$scan_in getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [$port_box xMin] [ord::microns_to_dbu 2.0]
  $buffer setPlacementStatus PLACED

  set wire 0.0
  set last_point [port_point $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set point [center $inst]
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) \
      + abs([lindex $point 1] - [lindex $last_point 1])}]
    set last_point $point
  }
  set scan_out_point [port_point [find_port scan_out $index]]
  set wire [expr {$wire + abs([lindex $scan_out_point 0] - [lindex $last_point 0]) \
    + abs([lindex $scan_out_point 1] - [lindex $last_point 1])}]

  # scan output
  # The RTL drives the port low, through a tie cell and maybe the port buffer. The tie's loads
  # move to the last flop, and the tie goes.
  set net [[find_port scan_out $index] getNet]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match "BUF*" $driver_master]} {
      set net [[$driver_inst findITerm A] getNet]
    } elseif {[string match "TIE*" $driver_master]} {
      break
    } else {
      error "scan_out\[$index\] is driven by $driver_master, not a tie"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbInst_destroy $driver_inst
  odb::dbNet_destroy $net

  set head_point [center [lindex $order 0]]
  set tail_point [center [lindex $order end]]
  puts $report [format "chain %d: %s, %d flops, %.0f um from port to port, from %s (%.0f, %.0f) to %s (%.0f, %.0f)" \
    $index $clock [llength $order] $wire [[lindex $order 0] getName] {*}$head_point \
    [[lindex $order end] getName] {*}$tail_point]
  incr index
}
close $report
global_connect

# scan enable tree
# The functional constraints hold every enable pin low, which hides the enable net's loads from
# repair. They are freed here, and the net is buffered with the rest before legalization.
unset_case_analysis [get_pins */SE]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_pins */SE]

report_stage stitch
write_checkpoint stitch
