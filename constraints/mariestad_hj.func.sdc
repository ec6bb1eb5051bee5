# Top constraints in functional mode, in ps and fF

# clocks
create_clock -name clk -period 938 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held low in functional mode, so every flop takes its D input and every clock
# gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The enable pins are held low as well. The flow frees the port, and these pins only while it
# buffers the enable net, so that its timing reports stay functional, as sign-off's do.
set_case_analysis 0 [get_pins */SE]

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

# ingress stream
set ingress_inputs [get_ports {in_tdata* in_tkeep* in_tuser* in_tlast in_tvalid}]
set ingress_outputs [get_ports in_tready]
set_input_delay {*}$core_side -max 420 $ingress_inputs
set_input_delay {*}$core_side -min 0 $ingress_inputs
set_output_delay {*}$core_side -max 420 $ingress_outputs
set_output_delay {*}$core_side -min 0 $ingress_outputs

# result stream
# The host DMA sits across the die and takes 610 ps of the cycle, which leaves out_tready about
# 300 ps inside the block.
set result_inputs [get_ports out_tready]
set result_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tvalid}]
set_input_delay {*}$core_side -max 610 $result_inputs
set_input_delay {*}$core_side -min 0 $result_inputs
set_output_delay {*}$core_side -max 610 $result_outputs
set_output_delay {*}$core_side -min 0 $result_outputs

# core reset and test
# Chain 3 of every lane and the top's last chain hold ring_clk flops, so their ports are budgeted
# against ring_clk like the ring.
set ring_chains {3 7 11 15 19 23 27 31 47}
set core_inputs [get_ports {rst_n scan_en}]
set core_outputs {}
set ring_chain_inputs {}
set ring_chain_outputs {}
foreach port [get_ports scan_in*] {
  regexp {\[([0-9]+)\]} [get_name $port] -> bit
  if {$bit in $ring_chains} {
    lappend ring_chain_inputs $port
  } else {
    lappend core_inputs $port
  }
}
foreach port [get_ports scan_out*] {
  regexp {\[([0-9]+)\]} [get_name $port] -> bit
  if {$bit in $ring_chains} {
    lappend ring_chain_outputs $port
  } else {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_side -max 469 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 469 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# ring
set ring_inputs [concat [get_ports {ring_rst_n ring_in_data* ring_in_frame}] $ring_chain_inputs]
set ring_outputs [concat [get_ports {ring_out_data* ring_out_frame}] $ring_chain_outputs]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# clock crossings
# Every signal between clk and ring_clk enters a two-flop synchronizer, or is data held in a
# shadow register while its request is synchronized. The skew across a crossing is bounded to
# one core period, well inside the two synchronizer cycles that qualify the data.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks have no phase relation, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
