# Top: bands from south to north, partitions and sensor as macros, pins beside their partitions

# Partitions and sensor by master
set slices {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    sxb_slice { lappend slices $inst }
    sxb_safety { set safety $inst }
    vt_monitor { set sensor $inst }
  }
}
if {[llength $slices] != 4 || ![info exists safety] || ![info exists sensor]} {
  error "expected four slices, the safety partition and the sensor"
}
set dbu [$block getDbUnitsPerMicron]
proc size_um {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc on_rows {value} {
  global row_height
  return [expr {ceil($value / $row_height - 1e-6) * $row_height}]
}
# Macro origins go on a grid that holds rows and the M3 and M4 tracks alike (2.16 um is the least
# multiple of the 0.27 um row and the 0.048 um M4 pitch, 0.108 um of the 0.054 um site and the
# 0.036 um M3 pitch), so that every macro pin lies on a track of the top
set macro_grid_y 2.16
set macro_grid_x 0.108
proc on_macro_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
lassign [size_um [lindex $slices 0]] slice_width slice_height
lassign [size_um $safety] safety_width safety_height
lassign [size_um $sensor] sensor_width sensor_height

# Bands from south to north, each starting on a row. Slices 3 and 2 lie south of the middle band,
# slices 1 and 0 north of it, slice k beside lane k of every port.
# The channel between the safety partition and slice 3 carries the safety partition's north pins
# and slice 3's south pins, over 600 in all, and at 2.16 um it overflowed in global routing. It is
# made as wide as the bands allow (4 um): slice 3 goes up to the next step of the macro grid, and
# the safety partition, whose pins are all on M3 and need no M4 track, follows it on the rows.
#
# At 4 um the channel still overflowed in global routing once the partitions' routed views were in
# (top routes 3 and 4, about 100 um of the ring from the safety partition's north pins at x 145 um
# to slice 3's at x 10 to 48 um, and the compare results the other way). It is 6 um wide. The
# 2.16 um come out of the middle band, whose 28 um held the sensor and its 4 um halo (26 um) with
# 1 um of margin at each edge: the 2 um channels beside the band are that margin now, the sensor
# stays where it was and the die outline does not change.
set safety_channel 6.0
set middle_band [expr {$middle_band - 2.0}]
set bands [dict create]
set y 0.0
foreach {band height} [list \
  south_strip $south_strip safety $safety_height \
  u_slice3 $slice_height u_slice2 $slice_height middle $middle_band \
  u_slice1 $slice_height u_slice0 $slice_height north_strip $north_strip] {
  set gap [expr {$band eq "u_slice3" ? $safety_channel - $row_height : $channel}]
  if {$band ni {south_strip}} { set y [on_rows [expr {$y + $gap}]] }
  if {$band ni {south_strip middle north_strip}} { set y [on_macro_grid $y $macro_grid_y] }
  if {$band eq "u_slice3"} {
    set safety_y [on_rows [expr {$y - $safety_channel - $safety_height}]]
    dict set bands safety [list $safety_y [expr {$safety_y + $safety_height}]]
  }
  dict set bands $band [list $y [expr {$y + $height}]]
  set y [on_rows [expr {$y + $height}]]
}
# The rows keep a margin from the die edge, where the rails' vias would not fit
set die_height $y
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $partition_margin $partition_margin \
    [expr {$die_width - $partition_margin}] [expr {$die_height - $partition_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "top outline %.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_height / $die_width}]]
dict for {band span} $bands {
  puts [format "  %-12s y %8.3f to %8.3f" $band {*}$span]
}

# Partitions R0, slices between the west and east columns, the safety partition on the die's
# centre line, where the clock trunk runs
set slice_x [expr {floor(($die_width - $slice_width) / 2 / $macro_grid_x + 1e-6) * $macro_grid_x}]
set center [expr {$die_width / 2}]
set placements {}
foreach inst $slices {
  lappend placements $inst $slice_x [lindex [dict get $bands [$inst getName]] 0]
}
set safety_x [expr {floor(($center - $safety_width / 2) / $macro_grid_x) * $macro_grid_x}]
lappend placements $safety $safety_x [lindex [dict get $bands safety] 0]

# Sensor at the centre of the middle band with a 4 um hard halo
set sensor_halo 4.0
lassign [dict get $bands middle] middle_y0 middle_y1
set sensor_x [expr {floor(($center - $sensor_width / 2) / $macro_grid_x) * $macro_grid_x}]
set sensor_y [on_macro_grid [expr {($middle_y0 + $middle_y1 - $sensor_height) / 2}] $macro_grid_y]
lappend placements $sensor $sensor_x $sensor_y
foreach {inst x y} $placements {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set halo [expr {round($sensor_halo * $dbu)}]
odb::dbBox_create $sensor -$halo -$halo $halo $halo

# Rows are cut at the macros now rather than in the tap stage, because the rows are cut only where
# nothing stands yet, and cells are placed on them below
cut_rows -endcap_master TAPCELL_ASAP7_75t_R

# No signal routing over the sensor and its halo below M7. The sensor's signal pins lie on M4 at its
# west edge, and each keeps one M4 lane from the halo's edge to the pin. M4 is closed everywhere
# else. With the whole west strip of the halo open on M4 (top route 5), 13 nets ran in it or
# climbed to M7 inside it, through the M5 and M6 blockages, which the router then reported as
# shorts.
# The technology LEF sets USEMINSPACING OBS OFF, so the router spaces a wire from an obstruction
# by the obstruction's drawn width, and M4's spacing table asks 72 nm beside any shape wider than
# 25 nm. Each lane therefore keeps that spacing on either side of its wire. Lanes with the
# layer's 24 nm spacing and half a wire left M4 spacing markers at every output pin in top route 8.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set lane_margin [$m4 findV55Spacing [expr {10 * [$m4 getWidth]}] [expr {round($sensor_halo * $dbu)}]]
puts [format "sensor lanes: %.3f um of M4 on either side of each pin" [expr {$lane_margin / double($dbu)}]]
set keep_out [list [expr {round(($sensor_x - $sensor_halo) * $dbu)}] [expr {round(($sensor_y - $sensor_halo) * $dbu)}] \
  [expr {round(($sensor_x + $sensor_width + $sensor_halo) * $dbu)}] [expr {round(($sensor_y + $sensor_height + $sensor_halo) * $dbu)}]]
foreach layer {M1 M2 M3 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out
}
lassign $keep_out x0 y0 x1 y1
set body_y0 [expr {round($sensor_y * $dbu)}]
set body_y1 [expr {round(($sensor_y + $sensor_height) * $dbu)}]
set lanes {}
set pins_east [expr {round($sensor_x * $dbu)}]
foreach iterm [$sensor getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$iterm getBBox]
  if {[$box xMin] > round($sensor_x * $dbu)} {
    error "sensor pin [[$iterm getMTerm] getName] is not on the west edge"
  }
  lappend lanes [list [expr {[$box yMin] - $lane_margin}] [expr {[$box yMax] + $lane_margin}]]
  set pins_east [expr {max($pins_east, [$box xMax])}]
}
set m4_boxes [list [list $x0 $y0 $x1 $body_y0] [list $x0 $body_y1 $x1 $y1] [list $pins_east $body_y0 $x1 $body_y1]]
set from $body_y0
foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane low high
  if {$low > $from} { lappend m4_boxes [list $x0 $from $pins_east $low] }
  set from [expr {max($from, $high)}]
}
if {$from < $body_y1} { lappend m4_boxes [list $x0 $from $pins_east $body_y1] }
foreach box $m4_boxes {
  odb::dbObstruction_create $block $m4 {*}$box
}
puts "sensor keep-out: M1 to M6 closed, [llength $lanes] M4 lanes to the sensor's pins"

# Feedthrough band: npu_rd_in[b] on the north edge and npu_rd_out[b] on the south edge at the same
# x, bit 0 to the west, on every other M7 track west of the sensor's halo
set feed_pitch [expr {2 * 0.064}]
set feed_x1 [expr {$sensor_x - $sensor_halo - 1.0}]
set feed_x0 [expr {$feed_x1 - 288 * $feed_pitch}]
place_pin_row [bus_bits npu_rd_in 288] north M7 $feed_x0 $feed_x1
place_pin_row [bus_bits npu_rd_out 288] south M7 $feed_x0 $feed_x1

# Cells that the floorplan places itself stand on rows, clear of the tap columns and the row ends,
# which tapcell fills only where nothing stands yet. Feedthrough flops on the tap columns of the
# north strip left 17 cells over 30 um from a tap in top route 5. The taps stand every 25 um,
# snapped to the site, from each row's start.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_width [$tap_master getWidth]
set site [expr {round($site_width * $dbu)}]
set tap_pitch [expr {int(floor(25.0 / $site_width)) * $site}]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc row_blocked {row} {
  global taken tap_width tap_pitch site
  lassign $row row_x0 row_y row_x1
  if {![dict exists $taken $row_y,$row_x0]} {
    set spans [list [list $row_x0 [expr {$row_x0 + $tap_width + $site}]] \
      [list [expr {$row_x1 - $tap_width - $site}] $row_x1]]
    for {set tap [expr {$row_x0 + $tap_pitch}]} {$tap < $row_x1} {incr tap $tap_pitch} {
      lappend spans [list [expr {$tap - $site}] [expr {$tap + $tap_width + $site}]]
    }
    dict set taken $row_y,$row_x0 $spans
  }
  return [dict get $taken $row_y,$row_x0]
}
# First free x at or east of x (dbu) in a row for a cell of the given width, or {} if none
proc free_x {row x width} {
  global site
  lassign $row row_x0 row_y row_x1
  set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [row_blocked $row] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$row_x0 + int(ceil(double($high - $row_x0) / $site)) * $site}]
        set moved 1
      }
    }
  }
  return [expr {$x + $width <= $row_x1 ? $x : {}}]
}
# Places an instance FIRM near x, y (um) on the nearest of the rows within reach (um) that has
# room at or east of x
proc put_cell {inst x y {reach 2.0}} {
  global row_boxes taken dbu
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best {}
  foreach row $row_boxes {
    lassign $row row_x0 row_y row_x1
    if {abs($row_y - $y) > $reach * $dbu || $row_x0 > $x || $row_x1 < $x + $width} continue
    set at [free_x $row $x $width]
    if {$at eq {}} continue
    set cost [expr {abs($at - $x) + abs($row_y - $y)}]
    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $row $at] }
  }
  if {$best eq {}} { error "no row room for [$inst getName] near [expr {$x / $dbu}], [expr {$y / $dbu}]" }
  lassign $best cost row at
  lassign $row row_x0 row_y row_x1 orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y,$row_x0 [list $at [expr {$at + $width}]]
}
# New buffer, placed FIRM, that takes the given loads off a net. It is not made dont_touch: the
# timing-driven global placer stops (RSZ-3006) when it cannot buffer a net into such a cell.
proc split_net {net loads master name x y {reach 2.0}} {
  global block db
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $branch
  put_cell $cell $x $y $reach
  return $cell
}
proc iterm_xy {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# Loads of a net: cell and partition inputs, and output ports
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

# Feedthrough stages near their pins, stage 1 in the north strip under npu_rd_in and stage 2 in
# the south strip over npu_rd_out. Left to the global placer, both stages went to the south strip
# and the input nets crossed the die. Packed into 14 rows, they filled the south strip and its
# clock leaves could not be routed. Each stage is spread over every other row of its strip and
# over a width that holds its flops and port buffers at 45%, bit order following the pins. The
# flops are FIRM through global placement, which diverges on a region in a design with macros
# (GPL-0304), and the placement stage releases them.
set feed_density 0.45
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set bit_width [expr {([$flop_master getWidth] + [[$db findMaster BUFx2_ASAP7_75t_R] getWidth]) / double($dbu)}]
set feed_center [expr {($feed_x0 + $feed_x1) / 2}]
# Synthesis names stage 2 after the output port that it drives
foreach {stage band pattern} {
  north north_strip {^u_feedthrough\.north_stage\\?\[([0-9]+)\\?\]}
  south south_strip {^npu_rd_out\\?\[([0-9]+)\\?\]\$_DFF_P_$}
} {
  lassign [dict get $bands $band] y0 y1
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $feed_x0 * $dbu || [$box xMax] < $feed_x1 * $dbu} continue
    if {[$box yMin] < $y0 * $dbu - 1 || [$box yMax] > $y1 * $dbu + 1} continue
    lappend rows [$box yMin]
  }
  set rows [lsort -integer -unique $rows]
  set width [expr {288 * $bit_width / ($feed_density * [llength $rows])}]
  set used {}
  for {set index 1} {$index < [llength $rows]} {incr index 2} {
    lappend used [lindex $rows $index]
  }
  set columns [expr {int(ceil(288.0 / [llength $used]))}]
  set pitch [expr {floor($width / $columns / $site_width) * $site_width}]
  set x0 [expr {round(($feed_center - $columns * $pitch / 2) / $site_width) * $site_width}]
  set flops 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName] -> bit]} continue
    dict set feed_flops $stage $bit $inst
    incr flops
  }
  if {$flops != 288} { error "feedthrough stage $stage: $flops flops, expected 288" }
  # The flops are placed in bit order, so column by column from the west. A column whose place
  # falls on a tap cell then moves just past it. Taken in the database's order, the south stage's
  # column 9 (npu_rd_out[90] to [99]) met a tap after column 10 had been placed, found every
  # place to the east taken up to the strip's end, and stood 35 um east of its pins and
  # repeaters: three of its D pins were over the slew limit after the route (top route 14).
  set moved 0.0
  for {set bit 0} {$bit < 288} {incr bit} {
    set inst [dict get $feed_flops $stage $bit]
    set x [expr {$x0 + ($bit / [llength $used]) * $pitch}]
    set y [expr {[lindex $used [expr {$bit % [llength $used]}]] / double($dbu)}]
    put_cell $inst $x $y 0.0
    set moved [expr {max($moved, abs([lindex [$inst getLocation] 0] / double($dbu) - $x))}]
  }
  puts [format "feedthrough %s: %d rows of %d, %d columns at %.3f um from x %.3f, flops at most %.3f um from their column" \
    $stage [llength $used] [llength $rows] $columns $pitch $x0 $moved]
}

# Repeaters between the stages. Synthesis leaves an inverter behind each stage 1 flop, which drives
# the wire over the die to stage 2. It is made INVx4 and placed in the free row beside its flop,
# and a BUFx6f in the middle band splits the 300 um wire in two M7 spans of about 135 and 165 um.
# Left to repair, the wire took buffers wherever legalization put them, and two spans of 213 and
# 214 ps on single repeaters gave the worst setup path at global route (top route 5). The middle
# repeaters fill the band's lowest rows under the feedthrough band in bit order, eight bits to a
# column.
set inverter_master [$db findMaster INVx4_ASAP7_75t_R]
set repeater_rows 8
set repeater_columns [expr {int(ceil(288.0 / $repeater_rows))}]
set repeater_pitch [expr {floor(($feed_x1 - $feed_x0) / $repeater_columns / $site_width) * $site_width}]
set middle_rows {}
foreach row $row_boxes {
  lassign $row row_x0 row_y row_x1
  if {$row_x0 > $feed_x0 * $dbu || $row_x1 < $feed_x1 * $dbu} continue
  if {$row_y < $middle_y0 * $dbu - 1 || $row_y > $middle_y1 * $dbu} continue
  lappend middle_rows $row_y
}
set middle_rows [lrange [lsort -integer -unique $middle_rows] 0 [expr {$repeater_rows - 1}]]
set row_height_dbu [expr {round($row_height * $dbu)}]
for {set bit 0} {$bit < 288} {incr bit} {
  set flop [dict get $feed_flops north $bit]
  set inverters [loads_of [[$flop findITerm QN] getNet]]
  set inverter {}
  foreach iterm $inverters {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} { set inverter [$iterm getInst] }
  }
  if {$inverter eq {}} { error "feedthrough bit $bit: no inverter behind [$flop getName]" }
  $inverter swapMaster $inverter_master
  lassign [$flop getLocation] flop_x flop_y
  put_cell $inverter [expr {double($flop_x) / $dbu}] [expr {double($flop_y - $row_height_dbu) / $dbu}] 0.0
  set wire [[$inverter findITerm Y] getNet]
  set x [expr {$feed_x0 + ($bit / $repeater_rows + 0.5) * $repeater_pitch}]
  set y [expr {[lindex $middle_rows [expr {$bit % $repeater_rows}]] / double($dbu)}]
  split_net $wire [loads_of $wire] BUFx6f_ASAP7_75t_R feed_repeater_$bit $x $y 0.0
}
puts [format "feedthrough repeaters: 288 in %d rows of the middle band from y %.3f, %.3f um apart" \
  $repeater_rows [expr {[lindex $middle_rows 0] / double($dbu)}] $repeater_pitch]

# Sensor outputs are buffered in the rows just west of the halo, level with their pins, so that each
# pin drives only its lane (6 outputs were over their 46.1 fF limit in top route 5, 69.4 fF at
# rd_temp[6]).
set buffered 0
foreach iterm [$sensor getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
  lassign [iterm_xy $iterm] pin_x pin_y
  set master BUFx4f_ASAP7_75t_R
  set width [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
  split_net $net [loads_of $net] $master sensor_out_[incr buffered] \
    [expr {$sensor_x - $sensor_halo - 1.0 - $width}] $pin_y 1.0
}
puts "sensor outputs buffered west of the halo: $buffered"

# Sensor inputs get the same buffers, each driving only its lane. The configuration registers
# stand by the ring node in the south strip, and in top route 8 the last buffer on the way was a
# wire buffer that legalization had put in the channel above the safety partition, the last
# rows before slices 3 and 2. Those nets came down from M7 at the pins, inside the halo, through
# the closed M5 and M6. The two clock inputs get their buffers from the tree stage.
set buffered 0
foreach iterm [$sensor getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
  lassign [iterm_xy $iterm] pin_x pin_y
  set master BUFx4f_ASAP7_75t_R
  set width [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
  split_net $net [list $iterm] $master sensor_in_[incr buffered] \
    [expr {$sensor_x - $sensor_halo - 1.0 - $width}] $pin_y 1.0
}
puts "sensor inputs buffered west of the halo: $buffered"

# Safety partition outputs that cross the die get a buffer in the row next to their pin. The test
# lanes to the feeds of slices 0 and 1 run about 250 um, and the partition's own driver took
# 420 ps into the first repair buffer, placed far from the pin (top route 5).
set buffered 0
foreach iterm [$safety getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
  if {![regexp {^(test_lane|fault_)} [[$iterm getMTerm] getName]]} continue
  if {![llength [loads_of $net]]} continue
  lassign [iterm_xy $iterm] pin_x pin_y
  lassign [dict get $bands safety] safety_y0 safety_y1
  set y [expr {$pin_y > ($safety_y0 + $safety_y1) / 2 ? $safety_y1 + 2.5 : $safety_y0 - 2.5}]
  split_net $net [loads_of $net] BUFx6f_ASAP7_75t_R safety_out_[incr buffered] $pin_x $y 2.0
}
puts "safety outputs buffered at their pins: $buffered"

# Lane pins beside the slices, each at the height of the slice pin that it feeds or takes
proc pin_y {inst pin} {
  global dbu
  set mterm [[$inst getMaster] findMTerm $pin]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      return [expr {([lindex [$inst getLocation] 1] + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    }
  }
  error "[$inst getName] has no pin $pin"
}
proc place_pin_at {pin edge layer y} {
  global die_width
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary -placed_status
}
foreach inst $slices {
  set lane [string index [$inst getName] end]
  for {set port 0} {$port < 4} {incr port} {
    for {set bit 0} {$bit < 64} {incr bit} {
      set slice_bit [expr {76 * $port + $bit}]
      place_pin_at "ini${port}_data\[[expr {64 * $lane + $bit}]\]" west M4 [pin_y $inst "in_lane\[$slice_bit\]"]
      place_pin_at "tgt${port}_data\[[expr {64 * $lane + $bit}]\]" east M4 [pin_y $inst "out_lane\[$slice_bit\]"]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      set slice_bit [expr {76 * $port + 64 + $bit}]
      place_pin_at "ini${port}_ecc\[[expr {8 * $lane + $bit}]\]" west M4 [pin_y $inst "in_lane\[$slice_bit\]"]
      place_pin_at "tgt${port}_ecc\[[expr {8 * $lane + $bit}]\]" east M4 [pin_y $inst "out_lane\[$slice_bit\]"]
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      set slice_bit [expr {76 * $port + 72 + $bit}]
      place_pin_at "ini${port}_hdr\[[expr {4 * $lane + $bit}]\]" west M4 [pin_y $inst "in_lane\[$slice_bit\]"]
      place_pin_at "tgt${port}_hdr\[[expr {4 * $lane + $bit}]\]" east M4 [pin_y $inst "out_lane\[$slice_bit\]"]
    }
  }
}

# Valids, credits and ready. Credits to initiators and the target valids come from slice 0,
# beside its own pins. Initiator valids and target credits feed all four slices, so they enter
# at the middle band.
set slice0 [lindex $slices 0]
for {set port 0} {$port < 4} {incr port} {
  place_pin_at "ini${port}_credit" west M4 [pin_y $slice0 "ini_credit\[$port\]"]
  place_pin_at "tgt${port}_valid" east M4 [pin_y $slice0 "out_valid\[$port\]"]
  place_pin_at "tgt${port}_ready" east M4 [pin_y $slice0 "in_tgt_credit\[$port\]"]
}
set middle_pins [expr {($middle_y0 + $middle_y1) / 2}]
place_pin_row [lmap port {0 1 2 3} {set _ "ini${port}_valid"}] west M4 [expr {$middle_pins - 2.0}] [expr {$middle_pins + 2.0}]
place_pin_row [lmap port {0 1 2 3} {set _ "tgt${port}_credit"}] east M4 [expr {$middle_pins - 2.0}] [expr {$middle_pins + 2.0}]

# South edge: clk at the middle, where the trunk starts, the rest east of the feedthrough band
set south [concat ring_clk sns_clk rst_n ring_rst_n fault_alarm [bus_bits fault_status 5] \
  ring_in_valid ring_in_write [bus_bits ring_in_addr 16] [bus_bits ring_in_data 32] \
  ring_out_valid ring_out_write ring_out_ack [bus_bits ring_out_addr 16] [bus_bits ring_out_data 32] \
  scan_en test_mode [bus_bits scan_in 58] [bus_bits scan_out 58]]
place_pin_row clk south M7 [expr {$center - 0.5}] [expr {$center + 0.5}]
place_pin_row $south south M7 [expr {$center + 2.0}] [expr {$die_width - $column_width}]

# The rows stop 2.16 um short of every partition, so the channels between stacked partitions
# hold no rows. Global placement still puts a few cells there, and legalization then moves them
# to a column, 100 um or more away. A placement blockage over each partition and the row gaps
# above and below it keeps global placement out. It stops at the partition's sides, where the
# column rows and their end caps begin.
set gap 2.16
foreach inst [concat $slices $safety] {
  set box [$inst getBBox]
  set margin [expr {round($gap * $dbu)}]
  odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $margin}] \
    [$box xMax] [expr {[$box yMax] + $margin}]
}

# M7 is closed along the inside of every partition's west and east edges. A vertical M7 wire
# there could only come down onto the partition's own M6, and in top route 8 the router did so at
# slice 0's west pins and the safety partition's east edge, where its global-route gcell (0.57 um)
# straddled the edge: 8 V6 and M6 shorts to the partitions' VSS straps. The strips are 1 um wide,
# so that no gcell at an edge holds an M7 track over the partition. Starting at the edge, the
# wide-metal spacing kept the nearest open track 88 nm outside it, which left a via there 61 nm
# from the partition's M6 at the worst track phase, 11 nm short of M6's own 72 nm, so each strip
# starts 20 nm outside the edge.
set m7 [$tech findLayer M7]
set edge_strip [expr {round(1.0 * $dbu)}]
set edge_clearance [expr {round(0.020 * $dbu)}]
foreach inst [concat $slices $safety] {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $edge_clearance}] [$box yMin] \
    [expr {[$box xMin] + $edge_strip}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $edge_strip}] [$box yMin] \
    [expr {[$box xMax] + $edge_clearance}] [$box yMax]
}

# The channel above the safety partition is 6 um wide, so six full rows run through it, and in
# top route 6 the placer filled them over the partition's width (sensor interface and boundary
# registers, repair buffers). At x = 110 um three quarters of the channel's horizontal wires
# belonged to those cells, the channel overflowed and its nets spilled into the partitions, where
# no horizontal layer is open, so the global router never converged. The channel is kept for the
# nets that cross it. The blockage is soft: global placement keeps out of it, while the safety
# output buffers and taps that stand in it pass the placement check and legalization may still
# use a gap there.
set safety_box [$safety getBBox]
set channel_y1 [[[$block findInst u_slice3] getBBox] yMin]
set channel [odb::dbBlockage_create $block [$safety_box xMin] [$safety_box yMax] [$safety_box xMax] $channel_y1]
$channel setSoft
puts [format "safety channel closed to global placement: x %.3f to %.3f, y %.3f to %.3f" \
  [expr {[$safety_box xMin] / double($dbu)}] [expr {[$safety_box xMax] / double($dbu)}] \
  [expr {[$safety_box yMax] / double($dbu)}] [expr {$channel_y1 / double($dbu)}]]

# Nothing is placed within 4 um of the safety partition's north-east corner. The channel above
# the partition meets the rows beside it there, and with cells up to the corner 76 of the 118
# router markers of top route 5 lay within 4 um of it, among them the LVS shorts: every net that
# turns the corner needs its tracks there.
# The rows beside the partition start within reach, and their end caps stay out of the blockage.
set corner_reach [expr {round(4.0 * $dbu)}]
set box [$safety getBBox]
set corner_x0 [expr {[$box xMax] - $corner_reach}]
set corner_x1 [expr {[$box xMax] + $corner_reach}]
set corner_y0 [expr {[$box yMax] - $corner_reach}]
set corner_y1 [expr {[$box yMax] + $corner_reach}]
set row_start $corner_x1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $corner_y0 || [$row_box yMin] >= $corner_y1} continue
  if {[$row_box xMin] > $corner_x0 && [$row_box xMin] < $corner_x1} {
    set row_start [expr {min($row_start, [$row_box xMin])}]
  }
}
odb::dbBlockage_create $block $corner_x0 $corner_y0 [expr {$row_start - $site}] $corner_y1
if {$row_start + $tap_width + $site < $corner_x1} {
  odb::dbBlockage_create $block [expr {$row_start + $tap_width + $site}] $corner_y0 $corner_x1 $corner_y1
}

# test_mode is a constant in every mode, so repair leaves its net alone, and the slices' pins
# had 2.1 ns of slew in top route 5. It gets a tree of its own: a buffer at the port, one in the
# south strip below the slices' pins, which drives slice 3 and one in the middle band for the
# three others.
set test_net [[$block findBTerm test_mode] getNet]
set slice_pins {}
foreach iterm [$test_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sxb_slice"} { lappend slice_pins $iterm }
}
set slice_pins [lsort -command {apply {{a b} {
  expr {[lindex [iterm_xy $a] 1] < [lindex [iterm_xy $b] 1] ? -1 : 1}
}}} $slice_pins]
if {[llength $slice_pins] != 4} { error "test_mode reaches [llength $slice_pins] slices" }
set pins_x [expr {([lindex [iterm_xy [lindex $slice_pins 0]] 0] + [lindex [iterm_xy [lindex $slice_pins end]] 0]) / 2}]
lassign [dict get $bands south_strip] south_y0 south_y1
set middle_buffer [split_net $test_net [lrange $slice_pins 1 end] BUFx6f_ASAP7_75t_R test_mode_middle \
  $pins_x [expr {$middle_y0 + 1.0}] 2.0]
split_net $test_net [list [lindex $slice_pins 0] [$middle_buffer findITerm A]] BUFx6f_ASAP7_75t_R \
  test_mode_south $pins_x [expr {$south_y1 - 1.0}] 2.0
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
split_net $test_net [loads_of $test_net] BUFx6f_ASAP7_75t_R test_mode_port \
  [expr {[$port_box xMin] / double($dbu)}] [expr {$south_y0 + 1.0}] 2.0
