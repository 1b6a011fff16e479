# Global routing stage: routes, repair on global-route parasitics at the slow and fast corners
source flow/common.tcl

read_db $build/cts.odb
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
set_layer_parasitics
set block [ord::get_db_block]

# Partitions route signals on M2 to M6, clocks from M4. M7 and above belong to the top. Over an
# SRAM only the top layer runs east and west, and every net between an outer channel of the safety
# partition and its middle column crosses one, so the top layer keeps its full capacity. At the
# placement's 0.25 on every layer the safety partition overflowed by 4,020, and by 52 with these.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-$top_layer 0.0

# Level's own layer adjustments or blockages
if {[file exists flow/$level/global_route.tcl]} {
  source flow/$level/global_route.tcl
}

set start [clock seconds]
pin_access
global_route -congestion_report_file $build/grt_congestion.rpt -congestion_iterations 30 -verbose
puts "global route: [expr {[clock seconds] - $start}] s"

# Timing on global-route parasitics, before repair. The port delays count from the register
# nearest the registers' mean arrival, which the SDC finds when it is read, so it is read again
# once the routed wires are estimated. Read on the tree without wires, the reference sat 5.6 ps
# after the mean at SS in the safety partition. It is not read again after repair: a later read
# chose another register 4.3 ps later and took back 4.4 ps of setup that repair had just closed.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min_max -format slack_only -digits 1

# Repair of slew and capacitance, then setup and hold, as in the clock tree stage and bounded
# alike. Slew and capacitance keep a 20% margin, because one net in twenty extracts that much
# above its estimate at the safety partition and the top (9% in the slice).
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_iterations 20
repair_hold_with_delay_cells -hold_margin 10 -max_buffer_percent 30

# Repair skips an endpoint whose setup slack is below the delay of the cell it picked, and with
# the HB cells open it picks a long one. A second pass with plain buffers takes the narrow
# windows and the paths from input ports. The tree stage has no such pass, because on placement
# parasitics it took the safety partition's compare inputs 90 ps past their setup at global route.
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# New cells are legalized and their nets routed again
if {[llength [$block getGroups]]} {
  puts "buffers joined to fences: [join_fences $block]"
}
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/grt_congestion_repaired.rpt

# Legalization moves the new cells, and the hold buffers' delays on routed wires differ most from
# their estimate at the clock tree. A second setup pass takes the rerouted nets. It keeps every
# buffer, since removing one on a failing path would undo a hold fix.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100 -max_iterations 10
if {[llength [$block getGroups]]} {
  puts "buffers joined to fences: [join_fences $block]"
}
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/grt_congestion_repaired.rpt

# Last hold pass, so that the stage ends with hold repaired after the setup pass and both
# legalizations. It takes plain buffers, leaves 30 ps of setup beside each one, and is legalized
# within 10 um along the rows and 2 um across them. Without the setup margin it buffered the safety
# partition's compare inputs again, the full rows there could not take the buffers within that
# limit, and legalizing without it moved a port buffer 22 um and took setup to -55.1 ps.
# With the compare results' second register stage those inputs keep 234.375 ps, their hold
# buffers fill the same rows, and the limit left 12 cells unplaced (6 syndrome_q flops among them).
# Where the limit fails, the stage legalizes again without it and says so.
estimate_parasitics -global_routing
repair_timing -hold -setup_margin 30 -hold_margin 10 -max_buffer_percent 5
if {[llength [$block getGroups]]} {
  puts "buffers joined to fences: [join_fences $block]"
}
global_route -start_incremental
if {[catch {detailed_placement -max_displacement {10 2}} message]} {
  puts "last legalization within 10 x 2 um failed ($message), legalized without that limit"
  detailed_placement -max_displacement {2000 400}
}
global_route -end_incremental -congestion_report_file $build/grt_congestion_repaired.rpt
check_placement -verbose
global_connect

# ASAP7's technology LEF has no antenna rules, so check_antennas should find nothing. Any
# violation it does find is repaired here.
set antennas [check_antennas]
puts "antenna violations: $antennas"
if {$antennas} {
  repair_antennas -iterations 5
  check_placement -verbose
}

write_db $build/grt.odb

# Timing after repair
estimate_parasitics -global_routing
report_tns -max -digits 1
report_tns -min -digits 1
foreach name $corners {
  puts "setup and hold at $name"
  set scene [expr {[llength $corners] > 1 ? [list -scenes $name] : {}}]
  report_checks -path_delay max {*}$scene -format slack_only -digits 1
  report_checks -path_delay min {*}$scene -format slack_only -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area


# Arrival by register group (the top reports from its own hook)
if {![file exists flow/$level/clock_report.tcl]} {
  source flow/clock_report.tcl
}
