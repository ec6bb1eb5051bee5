source flow/setup.tcl
source flow/report.tcl
load_checkpoint pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# Each DFFHQN becomes the SDFH of the same size and threshold voltage under the same name. Both
# have QN only, so the function is unchanged while SE is low. SI stays open until the chains are
# stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_(L|R|SL))$} $master_name -> size suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}
global_connect

# A flop without a scan twin would break the chains, so none may be left.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match "SDFH*" [$master getName]] \
      && ![string match "ICG*" [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
puts "scan flops swapped: $swapped"

report_stage scan
write_checkpoint scan
