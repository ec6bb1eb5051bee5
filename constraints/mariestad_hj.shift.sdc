# Top constraints in scan shift mode, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held high in shift, so every flop takes its SI input and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
# The SRAMs sit inside the lanes, and the lanes' views have slow, typical and fast corners, so
# no instance at this level has a typical view alone and the 5% applies throughout.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers, so after the tree they follow it.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# test
# Chain 3 of every lane and the top's last chain hold ring_clk flops, so their ports are budgeted
# against ring_clk.
set ring_chains {3 7 11 15 19 23 27 31 47}
set test_inputs [get_ports scan_en]
set test_outputs {}
set ring_chain_inputs {}
set ring_chain_outputs {}
foreach port [get_ports scan_in*] {
  regexp {\[([0-9]+)\]} [get_name $port] -> bit
  if {$bit in $ring_chains} {
    lappend ring_chain_inputs $port
  } else {
    lappend test_inputs $port
  }
}
foreach port [get_ports scan_out*] {
  regexp {\[([0-9]+)\]} [get_name $port] -> bit
  if {$bit in $ring_chains} {
    lappend ring_chain_outputs $port
  } else {
    lappend test_outputs $port
  }
}
set_input_delay {*}$core_side -max 5000 $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max 5000 $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs

# ingress stream, half the shift period
set ingress_inputs [get_ports {in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid}]
set ingress_outputs [get_ports in_tready]
set_input_delay {*}$core_side -max 5000 $ingress_inputs
set_input_delay {*}$core_side -min 0 $ingress_inputs
set_output_delay {*}$core_side -max 5000 $ingress_outputs
set_output_delay {*}$core_side -min 0 $ingress_outputs

# result stream, half the shift period
set result_inputs [get_ports out_tready]
set result_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tvalid}]
set_input_delay {*}$core_side -max 5000 $result_inputs
set_input_delay {*}$core_side -min 0 $result_inputs
set_output_delay {*}$core_side -max 5000 $result_outputs
set_output_delay {*}$core_side -min 0 $result_outputs

# core reset
set_input_delay {*}$core_side -max 5000 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]

# ring
set ring_inputs [concat [get_ports {ring_rst_n ring_in_data* ring_in_frame}] $ring_chain_inputs]
set ring_outputs [concat [get_ports {ring_out_data* ring_out_frame}] $ring_chain_outputs]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# clock crossings
# Every chain stays on one clock, so the only crossings in shift are the functional ones, and
# they keep the bound of the functional mode.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks have no phase relation, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
