# Detailed routing stage
source flow/common.tcl

read_db $build/grt.odb
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Rounds are capped. The safety partition's last two M2 spacing markers stayed through 16
# stubborn-tile rounds of about 3.5 minutes each, and the stock limit of 64 would have run for
# hours more. Markers left at the cap are written to route_drc.rpt, and sign-off counts them.
# Each round also writes its own markers (route_drc.rpt-N), so that a run stopped before its end
# still tells where they lie.
set start [clock seconds]
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

set antennas [check_antennas -report_file $build/route_antennas.rpt]
puts "antenna violations: $antennas"

report_design_area

write_db $build/route.odb
