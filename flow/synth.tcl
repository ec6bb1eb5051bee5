yosys -import

set design $::env(DESIGN)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow libraries by threshold voltage
set cell_libs {}
foreach vt $::env(VT_LIST) {
  lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]VT_SS_nldm_220123.lib
set flop_vt [lindex $::env(VT_LIST) 0]

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty -lib $lib_dir/$macro.lib
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# hardened blocks
# read_slang flattens what it elaborates, so each block is elaborated alone and emptied. The top
# is then read without the block's own file and finds it as a cell with ports only.
set rtl_files $::env(RTL_FILES)
foreach block $::env(BLOCKS) {
  read_slang -D SYNTHESIS --top $block {*}$rtl_files
  blackbox $block
  set rtl_files [lsearch -all -inline -not $rtl_files */$block.sv]
}

# elaborate
read_slang -D SYNTHESIS --top $design {*}$rtl_files
hierarchy -check -top $design

# generic synthesis
synth -flatten -top $design -noabc
opt -purge

# Flop names follow the RTL registers, one bit each, so that equivalence matches them by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
# DFFHQx4 is in the don't-use list, so every flop maps to DFFHQN, which has a scan twin.
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic, mapped for delay at the core period
setundef -zero
abc -D $::env(SYNTH_DELAY_PS) {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and clean netlist
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
splitnets
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y
opt_clean -purge
check -assert -mapped

# reports
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
