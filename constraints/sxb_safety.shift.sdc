# sxb_safety, scan shift mode (ps, fF)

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
# The SRAM models have one typical view, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x64}]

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

# Fabric ports. Scan chain 3 shifts on ring_clk, so its ports go with the ring.
set fabric_in [get_ports {rst_n cmp_* route_error* credit_error* agree_fault scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set fabric_out [get_ports {test_valid test_initiator* test_dest* test_lane* flip_* fault_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$fabric -max $partition_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $partition_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# The slices hold their compare and error outputs for 15 ps after their reference edge in shift
# as in functional operation, since the same registers drive them.
set_input_delay {*}$fabric -min 15 [get_ports {cmp_* route_error* credit_error*}]

# Ring ports
set_input_delay {*}$ring -max $partition_delay [get_ports {ring_in_* ring_rst_n scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n scan_in[3]}]
set_output_delay {*}$ring -max $partition_delay [get_ports {ring_out_* scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[3]}]

# Clock domain crossings
# The command and snapshot handshakes keep their bound of one period, here the shift period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $shift_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $shift_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
