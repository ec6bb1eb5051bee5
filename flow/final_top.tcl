source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_checkpoint eco5
global_connect

# names
# A Verilog module can't hold a net and an instance of one name, and the clock branch of
# flow/cts_top.tcl names each buffer's output net after the buffer (top-09's netlist failed to
# read in every tool). Such a net takes the suffix _net; its wires stay as routed.
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "final_top: $new is taken, so net $name can't be renamed"
    }
    $net rename $new
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "final_top: net [$net getName] still shares its name with an instance"
  }
}
puts "final: $renamed nets renamed that shared a name with an instance"

# database, DEF and netlist
# These are written before extraction, which drops the router's patches from the database.
write_checkpoint final
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

# GDS
# The top's GDS takes each hardened block's cells from that block's final GDS.
# KLayout reads the DEF with the platform's layer map and takes each cell's layout from the
# platform's GDS, so cells stay instances. The LEF paths are absolute, because a .lyt counts
# relative ones from the DEF's folder. The SRAM has no layout in the platform and stays an
# empty cell, which sign-off takes as its LEF pins.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(VT_LIST) {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  lappend lefs $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
  lappend lefs $::env(BLOCK_VIEWS)/$block.lef
}
set channel [open $platform/KLayout/asap7.lyt]
set tech [read $channel]
close $channel
set lef_files [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_files tech
set channel [open $out/klayout.lyt w]
puts -nonewline $channel $tech
close $channel

set gds_files [lmap vt $::env(VT_LIST) {string cat $platform/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]

# The lanes' layout is their own final GDS.
foreach gds $::env(BLOCK_GDS) {
  lappend gds_files [file normalize $gds]
}
set ::env(GDS_ALLOW_EMPTY) [join [lmap macro $::env(MACRO_MASTERS) {string cat ^ $macro $}] |]
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# The constraints are read as sign-off reads them, with scan enable held at 0. The port budgets
# need the wires to find the mean clock arrival, and the port loads need the wires read again.
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}
read_sdc $::env(SDC_FUNC)
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}

# reports
report_stage final
set file $out/reports/final.txt
report_clock_skew -setup >> $file
report_clock_skew -hold >> $file
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end >> $file
  puts [format "final %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
}
