# sxb_slice, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: every flop takes SI and the clock gates are open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set partition_delay [expr {0.5 * $shift_period}]

# Fabric ports. Scan chain 11 shifts on ring_clk and goes with the ring ports.
set fabric_in [get_ports {rst_n in_* cfg_rt_* link_enable inject_enable test_* flip_* scan_en test_mode}]
set fabric_out [get_ports {out_* ini_credit* cmp_* route_error credit_error}]
set fabric_in [concat $fabric_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]]
set fabric_out [concat $fabric_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]]
set_input_delay {*}$fabric -max $partition_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $partition_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# The compare and error outputs are held for 15 ps after the reference edge in shift as in
# functional operation, since the same registers drive them.
set_output_delay {*}$fabric -min -15 [get_ports {cmp_* route_error credit_error}]

# Ring ports
set_input_delay {*}$ring -max $partition_delay [get_ports {ring_in_* ring_rst_n slice_id* scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n slice_id* scan_in[11]}]
set_output_delay {*}$ring -max $partition_delay [get_ports {ring_out_* scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[11]}]

# Clock domain crossings
# The status handshake keeps its bound of one period, here the shift period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
