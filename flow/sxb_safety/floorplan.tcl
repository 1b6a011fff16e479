# Safety partition: SRAM columns, outline, pins

# SRAMs by master. The log's buffers pair their low and high halves, and the pattern table's
# three SRAMs share the middle column.
set log_rams {}
set pattern_rams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend log_rams $inst }
    fakeram7_64x28 { lappend pattern_rams $inst }
  }
}
if {[llength $log_rams] != 4 || [llength $pattern_rams] != 3} {
  error "expected 4 log and 3 pattern SRAMs, found [llength $log_rams] and [llength $pattern_rams]"
}
proc ram_named {rams pattern} {
  foreach inst $rams {
    if {[regexp $pattern [$inst getName]]} { return $inst }
  }
  error "no SRAM matches $pattern"
}
set dbu [$block getDbUnitsPerMicron]
set log_master [[lindex $log_rams 0] getMaster]
set log_width [expr {[$log_master getWidth] / double($dbu)}]
set log_height [expr {[$log_master getHeight] / double($dbu)}]
set pattern_master [[lindex $pattern_rams 0] getMaster]
set pattern_width [expr {[$pattern_master getWidth] / double($dbu)}]
set pattern_height [expr {[$pattern_master getHeight] / double($dbu)}]

# Height: the log SRAMs stand upright across the core, in whole row pairs
set utilization 0.54
set halo 1.0
set rows [expr {int(ceil($log_height / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set core_height [expr {$rows * $row_height}]

# Width: the cell area at 54% beside the SRAMs and their halos. The log SRAMs touch both long
# edges, so they take a halo on their sides only, and the pattern SRAMs touch one edge.
set blocked [expr {4 * ($log_width + 2 * $halo) * $core_height \
  + 3 * ($pattern_width + 2 * $halo) * ($pattern_height + $halo)}]
set core_width [expr {($cell_area / $utilization + $blocked) / $core_height}]

# Columns from west to east: log pair 0 around its channel, the pattern column, the middle
# channel and the third pattern SRAM, log pair 1 around its channel. Every SRAM has its pins on
# a channel. The three channels take the width that the area leaves, at least 10 um each.
set fixed [expr {4 * $log_width + 2 * $pattern_width + 4 * $halo}]
set channel [expr {max(10.0, ($core_width - $fixed) / 3.0)}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set core_width [expr {$fixed + 3 * $channel}]

# The outline declared at RTL freeze (133.650 um wide) is the one that the locked die area holds.
# The second register stage of the compare results added cells and three sites to that width
# (133.812 um in the first build of safety route 7), so the width is now held and the channels
# take what it leaves, as the slice holds its rows.
set frozen_width 133.650
set sized_width [expr {ceil(($core_width + 2 * $partition_margin) / $site_width) * $site_width}]
if {$sized_width > $frozen_width + 1e-6} {
  set channel [expr {floor(($frozen_width - 2 * $partition_margin - $fixed) / 3.0 / $site_width + 1e-6) * $site_width}]
  set core_width [expr {$fixed + 3 * $channel}]
}

# Column offsets from the west core edge. The SRAM grids of the power grid stage own the area over
# each SRAM and its halo, so no core strap comes within 1 um of a pin edge.
set pattern_offset [expr {2 * $log_width + $channel + 2 * $halo}]
set east_offset [expr {$pattern_offset + 2 * $pattern_width + $channel + 2 * $halo}]
set width [expr {min($frozen_width, ceil(($core_width + 2 * $partition_margin) / $site_width) * $site_width)}]
set height [expr {$core_height + 2 * $partition_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $partition_margin $partition_margin \
    [expr {$width - $partition_margin}] [expr {$height - $partition_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "safety outline %.3f x %.3f um, channels %.3f um, %.1f%% utilization" $width $height $channel \
  [expr {100.0 * $cell_area / (($width - 2 * $partition_margin) * $core_height - $blocked)}]]

# Placement: x y orientation for each SRAM, the lower left corner in core coordinates
set x0 $partition_margin
set y0 $partition_margin
set y1 [expr {$partition_margin + $core_height}]
set pattern_x [expr {$x0 + $pattern_offset}]
set east_x [expr {$x0 + $east_offset}]
set placements [list \
  [ram_named $log_rams {buffer0_low}] $x0 $y0 MY \
  [ram_named $log_rams {buffer0_high}] [expr {$x0 + $log_width + $channel}] $y0 R0 \
  [ram_named $pattern_rams {pattern0}] $pattern_x [expr {$y1 - $pattern_height - 0.048}] MY \
  [ram_named $pattern_rams {pattern2}] $pattern_x $y0 MY \
  [ram_named $pattern_rams {pattern1}] [expr {$pattern_x + $pattern_width + $channel}] [expr {$y1 - $pattern_height - 0.048}] R0 \
  [ram_named $log_rams {buffer1_low}] $east_x $y0 MY \
  [ram_named $log_rams {buffer1_high}] [expr {$east_x + $log_width + $channel}] $y0 R0]

# Each SRAM's pin edge lies on an M3 track. With the edge 0.029 um short of a track, a wire on
# that track put its M2 via pad 0.015 um from the SRAM's obstruction, and detailed routing kept
# those two spacing markers through 20 rounds. On a track, the nearest usable track is a full pitch
# away. An SRAM against the west or east core edge moves inwards.
set m3_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridPatternX 0]
set m3_offset [expr {[lindex $m3_tracks 0] / double($dbu)}]
set m3_pitch [expr {[lindex $m3_tracks 2] / double($dbu)}]
set core_x1 [expr {$partition_margin + $core_width}]
set snapped {}
foreach {inst x y orientation} $placements {
  set macro_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set pin_edge [expr {$orientation eq "MY" ? $x + $macro_width : $x}]
  set track [expr {($pin_edge - $m3_offset) / $m3_pitch}]
  if {abs($x - $x0) < 0.001} {
    set track [expr {ceil($track)}]
  } elseif {abs($x + $macro_width - $core_x1) < 0.001} {
    set track [expr {floor($track)}]
  } else {
    set track [expr {round($track)}]
  }
  set x [expr {$x + $m3_offset + $track * $m3_pitch - $pin_edge}]
  lappend snapped $inst $x $y $orientation
}
set placements $snapped

# place_macro puts each SRAM's M4 pins on the M4 tracks, moving it up by a fraction of a track.
# Placed by location alone, the SRAMs had their pins between tracks, and detailed routing found no
# path to some of them (DRT-0255). The SRAMs at the north edge are given a track less, so that the
# snap keeps them inside the core.
set halo_dbu [expr {round($halo * $dbu)}]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu
}

# Pins go where no SRAM touches the edge: the channels, and on the south edge the column
# under the third pattern SRAM. clk sits at the middle, in the middle channel.
proc free_spans {edge_y rams from to} {
  global dbu
  set spans [list [list $from $to]]
  foreach inst $rams {
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $edge_y + 1.0 || [$box yMax] / double($dbu) < $edge_y - 1.0} continue
    set left [expr {[$box xMin] / double($dbu) - 1.0}]
    set right [expr {[$box xMax] / double($dbu) + 1.0}]
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$right <= $a || $left >= $b} {
        lappend next $span
        continue
      }
      if {$left > $a} { lappend next [list $a $left] }
      if {$right < $b} { lappend next [list $right $b] }
    }
    set spans $next
  }

  # The track snap can leave a sliver of a few nm between two abutting halos
  set wide {}
  foreach span $spans {
    if {[lindex $span 1] - [lindex $span 0] >= 1.0} { lappend wide $span }
  }
  return $wide
}

# Shares a pin list over spans in proportion to their length
proc place_pins_in_spans {pins spans edge layer} {
  set total 0.0
  foreach span $spans { set total [expr {$total + [lindex $span 1] - [lindex $span 0]}] }
  set start 0
  set covered 0.0
  foreach span $spans {
    lassign $span a b
    set covered [expr {$covered + $b - $a}]
    set end [expr {int(round([llength $pins] * $covered / $total))}]
    place_pin_row [lrange $pins $start [expr {$end - 1}]] $edge $layer $a $b
    set start $end
  }
}

set rams [concat $log_rams $pattern_rams]
set middle [expr {$width / 2}]

# North edge, in the three channels that reach it. Whatever a pin in an outer channel connects to
# in the middle column must cross a log SRAM, and over the SRAMs only M6 runs east and west. The
# ring ports and resets, whose node talks to every unit, take the middle channel: in an outer one
# they drew the ring node's logic over the SRAM, and global routing overflowed there. Compare
# results come in on the west channel and test beats and flips leave on the east channel.
set north_spans [free_spans $y1 $rams $partition_margin [expr {$width - $partition_margin}]]
if {[llength $north_spans] != 3} {
  error "expected three channels on the north edge, found $north_spans"
}
set north_pins [list \
  [concat [bus_bits cmp_flag 4] [bus_bits cmp_exact 4] [bus_bits cmp_test 4] [bus_bits cmp_syndrome 88] \
    [bus_bits route_error 4] [bus_bits credit_error 4] agree_fault] \
  [concat ring_in_valid ring_in_write ring_in_ack [bus_bits ring_in_addr 16] [bus_bits ring_in_data 32] \
    ring_out_valid ring_out_write ring_out_ack [bus_bits ring_out_addr 16] [bus_bits ring_out_data 32] \
    rst_n ring_rst_n] \
  [concat test_valid [bus_bits test_initiator 2] [bus_bits test_dest 6] [bus_bits test_lane 76] \
    flip_enable [bus_bits flip_index 9] flip_extra_enable [bus_bits flip_extra_index 9]]]
foreach span [lsort -real -index 0 $north_spans] pins $north_pins {
  place_pin_row $pins north M3 {*}$span
}

# South edge: clocks, fault outputs and test
set south_spans [free_spans $y0 $rams $partition_margin [expr {$width - $partition_margin}]]
set south [concat ring_clk [bus_bits fault_status 5] fault_alarm scan_en test_mode [bus_bits scan_in 4] [bus_bits scan_out 4]]
set clock_span {}
foreach span $south_spans {
  if {[lindex $span 0] < $middle && [lindex $span 1] > $middle} { set clock_span $span }
}
set other_spans [lsearch -all -inline -not -exact $south_spans $clock_span]
lappend other_spans [list [lindex $clock_span 0] [expr {$middle - 1.0}]] [list [expr {$middle + 1.0}] [lindex $clock_span 1]]
place_pins_in_spans $south [lsort -real -index 0 $other_spans] south M3
place_pin_row clk south M3 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
