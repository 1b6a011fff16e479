# sxb_slice, functional mode (ps, fF)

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

# Fabric ports: the top drives every input from a register beside the slice's edge (boundary
# registers in the columns, per-slice feed registers) and gives it 35% of the period, which
# leaves the slice's test-beat admission and destination decode room at its pins. Outputs
# go to registers across the die and take half of the period.
set partition_in_delay [expr {0.35 * $fabric_period}]
set partition_delay [expr {0.5 * $fabric_period}]
# Scan chain 11 shifts on ring_clk and goes with the ring ports.
set fabric_in [get_ports {rst_n in_* cfg_rt_* link_enable inject_enable test_* flip_* scan_en test_mode}]
set fabric_out [get_ports {out_* ini_credit*}]
for {set chain 0} {$chain < 11} {incr chain} {
  lappend fabric_in [get_ports "scan_in\[$chain\]"]
  lappend fabric_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$fabric -max $partition_in_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $partition_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Compare and error outputs go straight to the safety partition's inputs. The top keeps half of
# the period between the two pins. The flag and the error flags leave from the comparator and
# the primary copy, so the slice keeps 30% and the safety partition 20%. The exact, test and
# syndrome outputs leave from a second register stage, and each side keeps a quarter.
# Each of them leaves a register through its output buffer alone. The slice holds them for 15 ps
# after its reference edge, and the safety partition takes that as their minimum input delay.
set compare_hold 15
set safety_out [get_ports {cmp_flag route_error credit_error}]
set_output_delay {*}$fabric -max [expr {0.7 * $fabric_period}] $safety_out
set_output_delay {*}$fabric -min -$compare_hold $safety_out
set staged_out [get_ports {cmp_exact cmp_test cmp_syndrome*}]
set_output_delay {*}$fabric -max [expr {0.75 * $fabric_period}] $staged_out
set_output_delay {*}$fabric -min -$compare_hold $staged_out

# Ring ports and the ring-domain reset. Each node keeps 30% of the ring period and the top
# 2.0 ns between two nodes. Slice 0's ring outputs drive the die's ring_out pins through port
# buffers alone, whose 2.25 ns and wire across the die fit in the same 70%.
set ring_delay [expr {0.5 * $ring_period}]
set ring_node_delay [expr {0.7 * $ring_period}]
set_input_delay {*}$ring -max $ring_node_delay [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $ring_node_delay [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
set_input_delay {*}$ring -max $ring_delay [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max $ring_delay [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]
set_input_delay {*}$ring -max [expr {0.6 * $ring_period}] [get_ports {ring_rst_n slice_id*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n slice_id*}]

# Clock domain crossings
# The ring node reads fabric status through a four-phase handshake in sxb_sync, with the snapshot
# held stable while the request is high. Bound both directions to one fabric period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $fabric_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $fabric_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
