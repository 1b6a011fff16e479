# sxb_safety, functional mode (ps, fF)

# Clocks
set fabric_period 937.5
set ring_period 5000
create_clock -name clk -period $fabric_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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

# Test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Fabric ports: registered on both sides, half of the period kept inside
set partition_delay [expr {0.5 * $fabric_period}]
# Scan chain 3 shifts on ring_clk and goes with the ring ports.
set fabric_in [get_ports {rst_n agree_fault scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set fabric_out [get_ports {test_valid test_initiator* test_dest* test_lane* flip_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$fabric -max $partition_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $partition_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Compare and error inputs come straight from the slices' output registers. The top keeps half
# of the period between the two pins. The flags leave the slice from its comparator and primary
# copy, which keep 30%, so this partition keeps 20%. Exact, test and syndrome leave from the
# slice's second register stage, and each side keeps a quarter.
# Each slice holds these outputs for 15 ps after its reference edge.
set compare_hold 15
set slice_in [get_ports {cmp_flag* route_error* credit_error*}]
set_input_delay {*}$fabric -max [expr {0.8 * $fabric_period}] $slice_in
set_input_delay {*}$fabric -min $compare_hold $slice_in
set staged_in [get_ports {cmp_exact* cmp_test* cmp_syndrome*}]
set_input_delay {*}$fabric -max [expr {0.75 * $fabric_period}] $staged_in
set_input_delay {*}$fabric -min $compare_hold $staged_in

# Fault outputs drive the top's fault pins through port buffers alone, so the outside takes the
# pin budget plus the top's wiring.
set_output_delay {*}$fabric -max 665 [get_ports fault_*]
set_output_delay {*}$fabric -min 0 [get_ports fault_*]

# Ring ports and the ring-domain reset. Each node keeps 30% of the ring period and the top
# 2.0 ns between two nodes. Slice 0's ring outputs drive the die's ring_out pins through port
# buffers alone, whose 2.25 ns and wire across the die fit in the same 70%.
set ring_delay [expr {0.5 * $ring_period}]
set ring_node_delay [expr {0.7 * $ring_period}]
set_input_delay {*}$ring -max $ring_node_delay [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $ring_node_delay [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_input_delay {*}$ring -max $ring_delay [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max $ring_delay [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]
set_input_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Clock domain crossings
# Ring commands (fault mask and clear, pattern writes, injection, log control) enter the fabric
# through four-phase handshakes in sxb_sync, with the command held while the request is high, and
# fabric snapshots return the same way. Bound both directions to one fabric period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $fabric_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $fabric_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
