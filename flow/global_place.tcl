# Global placement stage at the slow corner
source flow/common.tcl

read_db $build/pdn.odb
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
source $platform/setRC.tcl

# Routing layers for congestion estimates: partitions stop at M6, the top at M7
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Port buffers
buffer_ports -inputs -outputs
global_connect

# Cells spread to 65% in each bin, above the fences' own fill (about 58% in the placer's count),
# so that repair buffers find room beside their drivers. The timing-driven passes weight nets
# but keep none of the resizer's buffers: those join no fence, and thousands of them pressed into
# the band made the placer diverge (GPL-0305). The placement stage repairs and assigns them to
# fences instead. CI places by wirelength alone (GPL_MODE=wirelength), since the timing-driven
# passes take most of the stage's time.
# At the top, congestion comes from the partitions, which leave only M7 over them, and inflating
# cells cannot relieve it: the routability passes only revert to their snapshot again and again
# (GPL-0087). The top places without them.
set mode [expr {[info exists ::env(GPL_MODE)] ? $::env(GPL_MODE) : "timing"}]
set routability [expr {$level eq "sxb_top" ? {} : {-routability_driven}}]

# The slice's cells are spread nearer its 52% utilization. At 0.65 they gather in clumps that the
# tree and the hold buffers fill further, and the detailed route spent most of its 4.1 hours on
# M2 end-of-line and short markers (slice route 3). The safety partition's west channel, between
# the two westmost log SRAMs and below the compare inputs' pins, held 266 um2 of cells after the
# tree stage at 0.65, about two thirds of its free area, with 376 hold buffers. Its vertical
# tracks ran out and global route stopped with 447 overflow, mostly on M5 beside the channel. At
# 0.58 the same netlist routes with none after 6 extra rounds.
set density [expr {$level in {sxb_slice sxb_safety} ? 0.58 : 0.65}]
set start [clock seconds]
if {$mode eq "timing"} {
  global_placement -timing_driven -keep_resize_below_overflow 0 {*}$routability -density $density
} else {
  global_placement {*}$routability -density $density
}
puts "global placement ($mode): [expr {[clock seconds] - $start}] s"

write_db $build/gpl.odb
