# Lane constraints in scan shift mode, in ps and fF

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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets count from the mean clock arrival at the registers, so after the tree they follow it.
source /opt/signoff/sdc.tcl

# core interface
# Each side of a top-to-lane path gets half the shift period. The minimum delays give no credit for
# the top's clock-to-output.
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {rst_n tup_valid tup_op* tup_slot* tup_key* tup_row* res_credit}]
set core_outputs [get_ports {tup_credit* res_valid res_kind* res_key* res_build_row* res_probe_row*}]
set_input_delay {*}$core_side -max 5000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# test interface
# The last chain holds the ring clock's flops, so its ports belong to the ring interface.
set test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_side -max 5000 $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max 5000 $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs

# ring interface
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data* ring_in_frame scan_in[3]}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[3]}]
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
