# Lane constraints in functional mode, in ps and fF

# clocks
create_clock -name clk -period 938 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan enable is held low in functional mode, so every flop takes its D input and every clock
# gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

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
# Budget version 2 (mariestad-hj specification, section Lane budgets), frozen: the top's share
# measured by the flat run of top-09 at SS in func (scripts/budget_shares.tcl) was at most 612.5 ps
# on the inputs (rst_n; 588.3 on tup_key) and 481.9 ps on the outputs (tup_credit), and the
# lane's own share on the routed lane is at most 161 ps in and 243 ps out. Each side gets the
# top's share and about 28 ps more. Version 1 gave each side half the period, 469 ps. The
# minimum delays give no credit for the top's clock-to-output.
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {rst_n tup_valid tup_op* tup_slot* tup_key* tup_row* res_credit}]
set core_outputs [get_ports {tup_credit* res_valid res_kind* res_key* res_build_row* res_probe_row*}]
set_input_delay {*}$core_side -max 640 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 510 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# test interface
# The last chain holds the ring clock's flops, so its ports belong to the ring interface. The
# test pins keep version 1: the top's share of them (734 ps in, 722 ps out in top-09's flat run)
# is the top's own scan port budget of 469 ps plus the wire to the die's edge, which is the top's
# item, not the lane's.
set test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_side -max 469 $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max 469 $test_outputs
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
