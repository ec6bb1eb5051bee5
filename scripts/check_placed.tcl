# Placed-database checks for CI: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supply pins. Run by `make LEVEL=... check-placed`.
source flow/setup.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set failures 0

# constraints that match nothing
# OpenSTA only warns on a name that matches nothing, so the warnings of read_sdc are counted.
set sdc_log [file rootname $database].check_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC_FUNC)
sta::redirect_file_end
set unmatched 0
set handle [open $sdc_log]
while {[gets $handle line] >= 0} {
  if {[regexp {not found|matches nothing|no matching} $line]} {
    puts "  $line"
    incr unmatched
  }
}
close $handle
if {$unmatched > 0} {
  puts "FAIL constraints: $unmatched names in $::env(SDC_FUNC) match nothing"
  incr failures
} else {
  puts "PASS constraints: every name in $::env(SDC_FUNC) matches"
}
source $::platform/setRC.tcl

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]

if {[regexp {Warning|unconstrained} $unconstrained]} {
  puts $unconstrained
  puts "FAIL endpoints: unconstrained endpoints in func"
  incr failures
} else {
  puts "PASS endpoints: no unconstrained endpoint in func"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
set bad_macros 0
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems] > 0} {
    puts "  [$inst getName]: [join $problems {, }]"
    incr bad_macros
  }
}
if {$macros == 0 && [llength $::env(MACRO_MASTERS)] + [llength $::env(BLOCKS)] > 0} {
  puts "FAIL macros: the database holds no macro"
  incr failures
} elseif {$bad_macros > 0} {
  puts "FAIL macros: $bad_macros of $macros macros are illegal"
  incr failures
} else {
  puts "PASS macros: $macros macros placed, inside the die, on the grid, apart"
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL supplies: $open_supplies supply pins are unconnected"
  incr failures
} else {
  puts "PASS supplies: every supply pin is on a net"
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures checks failed"
  exit 1
}
puts "CHECK PASS"
