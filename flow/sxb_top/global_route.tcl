# Top layer settings for global routing, sourced before pin access and routing

# The global router closes the top routing layer over a macro whose layer below is obstructed,
# since a wire there could reach no via. At the top that layer is M7, the only one that crosses
# the partitions, and with M7 closed over them every vertical net between partitions overflowed
# on M3 and M5 (133,749 and 24,892 over the partitions in a trial). M8 joins the range with no
# capacity, so M7 stays open and no signal is routed on M8. Detailed routing stops at M7.
set_routing_layers -signal M2-M8 -clock M6-M8
set_global_routing_layer_adjustment M8 1.0

# Over a macro whose layer below is obstructed, the router also halves the next layer up, leaving
# room for vias that would have to climb to it. Over the partitions that takes M7 from 8 tracks a
# gcell to 4, although nothing there can change layer: M6 belongs to the partition and M8 carries
# no signal. The feedthrough bus alone needs 4.5 tracks a gcell in its band (every other M7
# track), so the band could never hold it, the router pushed bits, test lanes and the clock trunk
# out sideways through the channels, and top route 7 took 73 extra rounds and 607 mm of wire. A
# negative adjustment doubles M7 back. Outside the macros it then counts 16 tracks where there
# are 8. The routes keep to 8 nets a gcell there except in the sensor's halo, west of its pins,
# where up to 12 run over a few gcells.
set_global_routing_layer_adjustment M7 -1.0

# Clock nets keep to M6 and M7, the layers that the clock tree stage estimates them on, with M8
# in their range for the same reason. In top route 5 they could take M4 and M5 too, whose
# resistance is up to 1.7 times M7's, and the registers balanced within 22.8 ps at the clock tree
# stage spread over 190.9 ps on global-route parasitics.

# The router counts about three M4 tracks in each of the sensor's 168 nm pin lanes, and nothing
# for a via through the closed M5 and M6 of the halo, so in top route 9 ten nets that cross the
# middle band came down from M7 into the lanes' gcells inside the halo and left M5 and M6 shorts
# there. The sensor's own nets get their guides along their lanes after each global route, and
# every other net is kept out of the halo's west strip by obstructions on M2 to M6 that stand only
# while the global router works, so that the detailed router still finds the lanes open. A region
# adjustment of 1.0 on M4 did not close the lanes: in the rehearsal of top route 13, 36 other nets
# had M4 to M6 guides in the strip, and all 35 markers left after eleven rounds were M4 spacing and
# M5 and M6 shorts to the halo's obstruction at x 128.9 to 129.8 um, where those nets climbed to M7.
# The router charges nothing for a via, so the strip covers the whole gcell that straddles the
# halo's edge (0.13 um of its 0.57 um lie outside), on every layer below M7: a trial with M4 to M6
# alone closed moved those nets to M2 there. The strip starts 0.7 um west of the halo, so that the
# edge into that gcell is closed too whatever the grid's phase, and stops 1 um short of the
# sensor's pins. Only end caps and the edge of one flop stand in its western 0.7 um.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vt_monitor"} { set sensor $inst }
}
set sensor_box [$sensor getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set halo_strip [list [expr {[$sensor_box xMin] - round(4.7 * $dbu)}] [expr {[$sensor_box yMin] - round(4.0 * $dbu)}] \
  [expr {[$sensor_box xMin] - round(1.0 * $dbu)}] [expr {[$sensor_box yMax] + round(4.0 * $dbu)}]]
puts [format "sensor lanes: M2 to M6 over %.3f %.3f %.3f %.3f closed to global routing" \
  {*}[lmap value $halo_strip {expr {$value / double($dbu)}}]]
set halo_strip_blocks {}
proc close_halo_strip {} {
  set block [ord::get_db_block]
  foreach layer {M2 M3 M4 M5 M6} {
    lappend ::halo_strip_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$::halo_strip]
  }
}
proc open_halo_strip {} {
  foreach obstruction $::halo_strip_blocks {
    odb::dbObstruction_destroy $obstruction
  }
  set ::halo_strip_blocks {}
}

# The common 10% reserve on M2 to M5 keeps room for cell pin access. At the top, M4 and M5 reach
# no cell pin, and the channel between the safety partition and slice 3 and the south strip
# carry the ring, compare and port nets along M4: with the reserve, top route 3 overflowed there
# (M4 442 after 30 extra rounds; the row under slice 3's south edge held most of it). M4 and M5
# keep their full capacity.
set_global_routing_layer_adjustment M4-M5 0.0

# The global route stage allows 30 rounds of negotiation, fewer than the router's own default of
# 50. The top's channels need more: top route 4 still overflowed by 473 edges after 30 rounds, and
# the same database converged after 32 of 100 in a rerun. The stage's command line is shared with
# the partitions, whose routed databases depend on it, so the top's hook raises the limit by
# wrapping the command for this level alone.
rename global_route global_route_stage
proc global_route {args} {
  set at [lsearch -exact $args -congestion_iterations]
  if {$at >= 0} {
    lset args [expr {$at + 1}] 100
  }
  # The strip stays closed from the start of an incremental route to its end. Open during the ECO
  # stage's incremental route, it let 55 of the stage's new nets' markers into the halo (top route
  # 14); closed, the same stage's route left 3, none there.
  if {"-end_incremental" ni $args} { close_halo_strip }
  global_route_stage {*}$args
  if {"-start_incremental" ni $args} { open_halo_strip }
  if {"-start_incremental" ni $args} {
    puts "M8 guides taken out: [strip_top_layer_guides]"
    puts "sensor lane nets given straight M4 guides: [sensor_lane_guides]"
  }
}

# M8 is in the global router's range with no capacity, and no signal may use it, but the router
# still reaches M8 in the gcell of a few north-edge M7 pins (seven of the npu_rd_in pins in top
# route 5), and the detailed router stops on a guide outside its range (DRT-0155). Each such
# guide, and each M7 guide whose via goes up to M8, is taken out; the pin's M7 guide stays.
proc strip_top_layer_guides {} {
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set via [$guide getViaLayer]
      if {[[$guide getLayer] getName] eq "M8" || ($via ne "NULL" && [$via getName] eq "M8")} {
        odb::dbGuide_destroy $guide
        incr removed
      }
    }
  }
  return $removed
}

# Each of the sensor's pin nets runs from its buffer west of the halo to its pin, and inside the
# halo it can only follow its own M4 lane. The global router sees the lanes as gcell capacity: a
# gcell row is 0.57 um tall against the lanes' 0.384 um pitch, so a row holds one lane or two, and
# it charges nothing for a via through the closed M5 and M6. In top route 10, 28 of the 41 nets
# changed gcell row on M7 inside the halo or dropped onto their pin from M7, and the detailed
# router followed them into 54 M5 and M6 shorts and one M4 short between neighbouring lanes. The
# clock pin nets cannot take M4 at all in global routing, since clocks keep to M6 and up.
# Each net's guides are therefore replaced by its buffer's gcell column from M1 to M4 and the
# pin's gcell row on M4 from that column to the pin.
proc sensor_lane_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vt_monitor"} { set sensor $inst }
  }

  set lanes 0
  foreach iterm [$sensor getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set others {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} { lappend others $other }
    }
    set pin [[$iterm getMTerm] getName]
    if {[llength $others] != 1 || [llength [$net getBTerms]]} {
      error "sensor pin $pin: net [$net getName] has [llength $others] cell pins and [llength [$net getBTerms]] ports besides the sensor, expected one buffer"
    }
    set pin_box [$iterm getBBox]
    set buffer_box [[lindex $others 0] getBBox]
    set pin_column [gcell_index $grid_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_row [gcell_index $grid_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set buffer_column [gcell_index $grid_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]]
    set buffer_row [gcell_index $grid_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]]
    if {$buffer_column >= $pin_column} {
      error "sensor pin $pin: buffer [[[lindex $others 0] getInst] getName] is not west of the pin's gcell"
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set low_row [expr {min($buffer_row, $pin_row)}]
    set high_row [expr {max($buffer_row, $pin_row)}]
    set column [gcell_rect $grid_x $grid_y $die $buffer_column $low_row $buffer_column $high_row]
    set buffer_cell [gcell_rect $grid_x $grid_y $die $buffer_column $buffer_row $buffer_column $buffer_row]
    set lane [gcell_rect $grid_x $grid_y $die $buffer_column $pin_row $pin_column $pin_row]
    set guide [odb::dbGuide_create $net [$tech findLayer M1] [$tech findLayer M2] $buffer_cell 0]
    $guide setIsConnectedToTerm 1
    foreach {layer via} {M2 M3 M3 M4 M4 M4} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $column 0
    }
    set guide [odb::dbGuide_create $net [$tech findLayer M4] [$tech findLayer M4] $lane 0]
    $guide setIsConnectedToTerm 1
    incr lanes
  }
  return $lanes
}
proc gcell_index {grid value} {
  set index 0
  while {$index + 1 < [llength $grid] && [lindex $grid [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}
proc gcell_edge {grid index limit} {
  return [expr {$index < [llength $grid] ? [lindex $grid $index] : $limit}]
}
proc gcell_rect {grid_x grid_y die column0 row0 column1 row1} {
  return [odb::new_Rect [lindex $grid_x $column0] [lindex $grid_y $row0] \
    [gcell_edge $grid_x [expr {$column1 + 1}] [$die xMax]] [gcell_edge $grid_y [expr {$row1 + 1}] [$die yMax]]]
}

# Arrivals per register group and partition pin on global-route parasitics, after the stage's own
# skew report
source flow/sxb_top/clock_report.tcl
rename report_clock_skew report_clock_skew_stage
proc report_clock_skew {args} {
  report_clock_skew_stage {*}$args
  report_clock_arrivals "global route"
}

# The sensor's pin buffers are dont_touch from placement on, so repair cannot put a buffer ahead
# of one. Repair at placement leaves the configuration nets on wire buffers in the strip between
# slices 3 and 2, 120 um short of the sensor's buffers, and at global route repair then tried to
# buffer those spans at their loads: repair_design stopped with RSZ-3006 on net9324 into
# sensor_in_10 (release run 2), and a hold pass of a trial before top route 15 with RSZ-3009 on
# wire9322/Y, which drives sensor_in_11 in this build. The nets into the sensor's input buffers
# are kept from repair as well.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sensor_in_[0-9]+$} [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# The clock tree's cells are fixed for the stage's legalizations, so that the tree that the
# clock tree stage balanced stays where it was measured. In release run 2 the second hold pass
# placed 2,280 buffers, its legalization moved cells by 5% of the wire length, and hold went from
# +10.0 ps to -107.8 ps (TNS -67.3 ns) before the last pass. Which cells' moves caused that was
# not traced; in an earlier trial the same legalizations moved 17 of 517 clock cells, by at most
# 1.5 um.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set output [[$inst getFirstOutput] getNet]
  if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock tree cells fixed for legalization: $fixed"

# A repair pass that stops with RSZ-3009, or with RSZ-0060 at its buffer limit, keeps the buffers
# that it placed, and the passes after it (the ECO stage's among them) repair what is left, so
# the stage logs the error and goes on. Any other error still stops it.
rename repair_timing repair_timing_stage
proc repair_timing {args} {
  if {[catch {repair_timing_stage {*}$args} message options]} {
    if {$message ni {RSZ-3009 RSZ-0060}} { return -options $options $message }
    puts "repair_timing $args stopped with $message, the stage goes on"
  }
}
