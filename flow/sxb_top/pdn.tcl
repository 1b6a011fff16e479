# Top grid: rails and straps for the top's own rows, M8 over the partitions' M6 pins, M9 from the
# bumps, and the sensor's own supply

# Sensor supply VDDS, beside the core supply, on its own straps. Ground is shared.
add_global_connection -net VDDS -inst_pattern u_sensor -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# Top rows: rails, M5 straps at 2.7 um (half the partitions' pitch), and M6 straps with M8 straps
# above them. Busy cells on the 18 nm rails need a strap within about a micron, so the top's own
# rows get twice the partitions' M5.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
# The clock trunk's buffers stand in clusters on the die's centre line and draw a few mA each,
# more than two rails can carry from straps 2.7 um apart. Six M5 pairs at 0.54 um cover the band
# where they are placed.
set trunk_band 6.48
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -number_of_straps 12 \
  -offset [expr {$die_width / 2 - $trunk_band / 2 - $partition_margin}] -nets {VDD VSS}
# The trunk's node in the middle band stands east of the sensor's halo, where the rows run the
# band's full height, so it gets a band of its own twice as wide (clk and ring_clk side by side)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vt_monitor { set sensor_box [$inst getBBox] }
    sxb_safety { set safety_box [$inst getBBox] }
  }
}
set middle_node_band [expr {[$sensor_box xMax] / double($dbu) + 4.0 + 1.5}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -number_of_straps 24 \
  -offset [expr {$middle_node_band - $partition_margin}] -nets {VDD VSS}
# The node beside the safety partition's east edge gets the same
set safety_node_band [expr {[$safety_box xMax] / double($dbu) + 5.0 - 2.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -number_of_straps 24 \
  -offset [expr {$safety_node_band - $partition_margin}] -nets {VDD VSS}
# VDD and VSS stand half a pitch apart on M6, so that the M8 straps over them can be 1.6 um wide
# (the deck wants 1 um between M8 wires of that width)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# The top's own M8 pairs stay out of the slice bands, 1.89 um short of each slice as its grid's
# halo kept them before. Over a slice band the M8 straps follow the slice's pins across the whole
# core instead (below).
set slice_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sxb_slice"} continue
  set box [$inst getBBox]
  lappend slice_bands [list [expr {[$box yMin] / double($dbu) - 1.89}] [expr {[$box yMax] / double($dbu) + 1.89}]]
}
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
# Runs of whole pairs. A pair whose VSS strap would enter a slice band is left out whole, because
# pdngen drops a lone strap that stands 1.1 um from a strap of an earlier call.
set m8_runs {}
set run_count 0
for {set center [expr {$partition_margin + 0.513}]} {$center + 2.7 + 0.8 <= $core_top} {set center [expr {$center + 5.4}]} {
  set clear 1
  foreach band $slice_bands {
    lassign $band low high
    if {$center + 2.7 + 0.8 > $low && $center - 0.8 < $high} { set clear 0 }
  }
  if {$clear && !$run_count} { set run_first $center }
  if {$clear} { incr run_count }
  if {!$clear && $run_count} { lappend m8_runs [list $run_first $run_count] }
  if {!$clear} { set run_count 0 }
}
if {$run_count} { lappend m8_runs [list $run_first $run_count] }
foreach run $m8_runs {
  lassign $run run_first run_count
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset [expr {$run_first - $partition_margin}] \
    -number_of_straps $run_count -nets {VDD VSS}
}

# M7 straps join M6 to M8, here and over the partitions, on one lattice across the die (VDD and
# VSS 5.4 um apart, each net at 10.8 um). A via stack along the whole length of two parallel
# straps would put an M7 bar over every M6 strap, and M7 is the only layer that crosses a
# partition. The feedthrough band is left without straps, so that every bit runs on its own
# track from pin to pin.
set m7_width 0.288
set m7_pitch 10.8
set lattice_origin [expr {$die_width / 2 + $m7_pitch / 4}]
set feed_x {}
foreach bterm [$block getBTerms] {
  if {![string match "npu_rd_in*" [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend feed_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set feed_west [expr {[tcl::mathfunc::min {*}$feed_x] - 0.5}]
set feed_east [expr {[tcl::mathfunc::max {*}$feed_x] + 0.5}]
# Runs of lattice straps of one net between x0 and x1, split at the feedthrough band, each as
# {first_x count}
proc m7_runs {net x0 x1} {
  global lattice_origin m7_pitch m7_width feed_west feed_east
  set phase [expr {$net eq "VDD" ? 0.0 : $m7_pitch / 2}]
  set runs {}
  set first {}
  set count 0
  set k [expr {int(floor(($x0 - $lattice_origin - $phase) / $m7_pitch)) - 1}]
  while {1} {
    set x [expr {$lattice_origin + $phase + $k * $m7_pitch}]
    incr k
    if {$x - $m7_width / 2 < $x0} continue
    if {$x + $m7_width / 2 > $x1} break
    if {$x + $m7_width / 2 > $feed_west && $x - $m7_width / 2 < $feed_east} {
      if {$count} { lappend runs [list $first $count] }
      set count 0
      continue
    }
    if {!$count} { set first $x }
    incr count
  }
  if {$count} { lappend runs [list $first $count] }
  return $runs
}
set core [$block getCoreArea]
foreach net {VDD VSS} {
  foreach run [m7_runs $net [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]] {
    lassign $run strap_x count
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$strap_x - $partition_margin}] \
      -number_of_straps $count -nets $net
  }
}

# M9 straps are the top's supply pins under the bumps. The deck allows M9 at most 2 um wide, so
# each net runs in groups of three 2 um straps at a 3.33 um pitch, the VDD and VSS groups 10 um
# apart at a 20 um pitch, placed so that the die's centre line runs midway between a VDD and a VSS
# group. The 40 um bump array is centred on that line, so every 16 um pad lies over the two inner
# straps of its own net's group, and the M8 straps tie the outer one to them. At the die's west
# and east edges, what is left of a group is the column's strap of that net. One call makes all
# six straps of a pitch, since pdngen also leaves out a strap 1.5 um from one of an earlier call.
# Single 5.6 um straps in top route 5 broke the width rule along their whole length.
set m9_width 2.0
set m9_step [expr {10.0 / 3}]
set m9_offset [expr {fmod($die_width / 2 - 5.0 - $partition_margin, 20.0)}]
set m9_second_offset [expr {fmod($die_width / 2 + 5.0 - $partition_margin, 20.0)}]
set m9_first [expr {$m9_offset < $m9_second_offset ? "VDD" : "VSS"}]
set m9_second [expr {$m9_first eq "VDD" ? "VSS" : "VDD"}]
set m9_start [expr {min($m9_offset, $m9_second_offset) - $m9_step}]
# VDDS rises to one 0.8 um M9 strap under the sensor's own bump. It belongs to the core grid
# because a macro grid makes no pins, and because pdngen cannot join the core's straps around an
# M9 strap of the sensor's grid (PDN-0179). It is made before the core's M9 straps, because
# pdngen silently leaves out an M9 strap that comes near one made before it. On the sensor's
# centre line it stood 0.2 um from a VDD strap and 0.4 um from a VSS strap, and both were left
# out; the safety partition's centre lies under that gap, and its VSS rise read 1.5037% against
# 1.5% (top route 14). It now takes the centre of the VDD strap nearest the sensor's centre, so
# that only that strap goes, and the VSS strap beside it stands 1.9 um away. VDD read 1.3484% at
# the same point with that strap missing. The pad of the bump (16 um) still covers the VDDS strap,
# and the sensor's M8 VDDS straps cross it.
set sensor_center [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set vdds_center {}
for {set group -20} {$group <= 20} {incr group} {
  for {set slot 0} {$slot < 6} {incr slot} {
    if {[lindex [list $m9_first $m9_first $m9_first $m9_second $m9_second $m9_second] $slot] ne "VDD"} continue
    set center [expr {$partition_margin + $m9_start + $group * 20.0 + $slot * $m9_step}]
    if {$vdds_center eq {} || abs($center - $sensor_center) < abs($vdds_center - $sensor_center)} {
      set vdds_center $center
    }
  }
}
puts [format "VDDS M9 strap centred at %.3f um, %.3f um from the sensor's centre" $vdds_center \
  [expr {$vdds_center - $sensor_center}]]
add_pdn_stripe -grid core -layer M9 -width 0.8 -pitch 20.0 -offset [expr {$vdds_center - $partition_margin}] \
  -number_of_straps 1 -nets VDDS

# The west column's strap of the second net is made on its own, at the core's edge: the call below
# leaves it 0.8 um wide, and pdngen narrows the next strap as well if it stands much nearer
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch 20.0 -offset [expr {0.3 + $m9_width / 2}] \
  -number_of_straps 1 -nets $m9_second
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_step - $m9_width}] -pitch 20.0 \
  -offset $m9_start -nets [list $m9_first $m9_first $m9_first $m9_second $m9_second $m9_second]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's spacing, and so do V8 cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M8 straps directly above their M6 supply pins, joined through the M7 lattice.
# The straps' pitch, offset and order come from each partition's own pins. A pin's VDD and VSS
# straps stand only 0.096 um apart, so they stay narrow, and a 2 um strap in every gap between
# two pairs, VDD and VSS in turn, carries the current between the M9 straps.
proc supply_straps {master} {
  set centers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$master getWidth] / 2} continue
        lappend centers [list [expr {([$box yMin] + [$box yMax]) / 2}] [$mterm getSigType] [$box getDY]]
      }
    }
  }
  set centers [lsort -integer -index 0 $centers]
  set pairs [expr {[llength $centers] / 2}]
  lassign [lindex $centers 0] first kind width
  lassign [lindex $centers 1] second
  lassign [lindex $centers 2] third
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($first) / $dbu}] [expr {$kind eq "POWER" ? "POWER" : "GROUND"}] \
    [expr {double($width) / $dbu}] [expr {double($second - $first - $width) / $dbu}] [expr {double($third - $first) / $dbu}] $pairs]
}
foreach partition {sxb_slice sxb_safety} {
  lassign [supply_straps [[ord::get_db] findMaster $partition]] offset first width spacing pitch pairs
  define_pdn_grid -name $partition -macro -cells $partition -voltage_domains CORE -halo {0 1.89 0 1.89}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} { set box [$inst getBBox] }
  }
  set origin [expr {[$box xMin] / double($dbu)}]
  foreach net {VDD VSS} {
    foreach run [m7_runs $net $origin [expr {[$box xMax] / double($dbu)}]] {
      lassign $run strap_x count
      add_pdn_stripe -grid $partition -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$strap_x - $origin}] \
        -number_of_straps $count -nets $net
    }
  }

  # Edge straps. The sign-off drop analysis draws a partition's current at the middle and at both
  # ends of each M6 pin, and the nearest lattice strap stood up to 10 um from a pin's end, so a
  # pair of straps lands on the pins' ends at each side. They take the place of the M7 strip that
  # the floorplan closes inside each edge, because pdngen leaves an obstruction empty. A 0.1 um
  # part of the strip stays closed at the edge, so that signal tracks outside keep their clearance,
  # and pdngen drops a strap that stands nearer than that to it. At 0.416 um a strap lands 4 x 5
  # V6 cuts on a pin, where a 0.288 um strap gets a single column of 4.
  set edge_width 0.416
  set edge_spacing 0.072
  set edge_pair [expr {2 * $edge_width + $edge_spacing}]
  set edge_keep 0.1
  set edge_found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set inst_box [$inst getBBox]
    foreach obstruction [$block getObstructions] {
      set strip [$obstruction getBBox]
      if {[[$strip getTechLayer] getName] ne "M7" || [$strip yMin] != [$inst_box yMin] || [$strip yMax] != [$inst_box yMax]} continue
      if {[$strip xMin] < [$inst_box xMin] && [$strip xMax] > [$inst_box xMin]} {
        set edge_found 1
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block [$strip getTechLayer] [$strip xMin] [$strip yMin] \
          [expr {[$inst_box xMin] + round($edge_keep * $dbu)}] [$strip yMax]
      } elseif {[$strip xMin] < [$inst_box xMax] && [$strip xMax] > [$inst_box xMax]} {
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block [$strip getTechLayer] [expr {[$inst_box xMax] - round($edge_keep * $dbu)}] \
          [$strip yMin] [$strip xMax] [$strip yMax]
      }
    }
  }
  set partition_width [expr {[$box getDX] / double($dbu)}]
  if {$edge_found} {
    add_pdn_stripe -grid $partition -layer M7 -width $edge_width -spacing $edge_spacing -pitch $m7_pitch \
      -offset $edge_width -number_of_straps 1 -nets {VDD VSS}
    add_pdn_stripe -grid $partition -layer M7 -width $edge_width -spacing $edge_spacing -pitch $m7_pitch \
      -offset [expr {$partition_width - $edge_pair}] -number_of_straps 1 -nets {VDD VSS}
  }

  # Middle pair. The analysis draws a third of each pin's current at its middle, which stood 2.7 um
  # of 0.288 um M6 and four V6 cuts from the nearest lattice strap of its net. A pair centred on the
  # pins' middles takes that current straight up to M8. At 0.544 um, the widest M7 that the deck
  # allows, each strap lands 4 x 7 V6 cuts on a pin and carries the current up to 2 um to the next
  # wide M8 strap of its net.
  set middle_width 0.544
  add_pdn_stripe -grid $partition -layer M7 -width $middle_width -spacing $edge_spacing -pitch $m7_pitch \
    -offset [expr {($partition_width - $middle_width - $edge_spacing) / 2}] -number_of_straps 1 -nets {VDD VSS}

  if {$partition eq "sxb_safety"} {
    set nets [expr {$first eq "POWER" ? {VDD VSS} : {VSS VDD}}]
    set gap [expr {fmod($offset + ($width + $spacing + $pitch) / 2, $pitch)}]
    add_pdn_stripe -grid $partition -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset \
      -nets $nets
    add_pdn_stripe -grid $partition -layer M8 -width 2.0 -spacing [expr {$pitch - 2.0}] -pitch [expr {2 * $pitch}] \
      -offset $gap -nets {VDD VSS}
  }
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $partition -layers {M7 M8} -cut_pitch 0.078
  # Over a slice M8 and M9 both belong to the core grid, whose own connection makes those vias.
  # A second one here would stack a copy on each of them.
  if {$partition eq "sxb_safety"} {
    add_pdn_connect -grid $partition -layers {M8 M9} -cut_pitch 0.114
  }
}

# Slices: their M8 straps belong to the core grid and run from the west core edge to the east one,
# so that the columns beside each slice take their supply from the slice's straps and the M9
# straps over it. The columns' own M8 used to stop at the slice edge, and the net without an M9
# strap over that edge reached each column only through the channels and strips (2.11% VDD and
# 2.58% VSS at the east column in top route 8).
lassign [supply_straps [[ord::get_db] findMaster sxb_slice]] offset first width spacing pitch pairs
set nets [expr {$first eq "POWER" ? {VDD VSS} : {VSS VDD}}]
set gap [expr {fmod($offset + ($width + $spacing + $pitch) / 2, $pitch)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sxb_slice"} continue
  set base [expr {[[$inst getBBox] yMin] / double($dbu) - $partition_margin}]
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset [expr {$base + $offset}] \
    -number_of_straps $pairs -nets $nets
  add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch [expr {2 * $pitch}] -offset [expr {$base + $gap}] \
    -number_of_straps [expr {$pairs / 2}] -nets VDD
  add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch [expr {2 * $pitch}] -offset [expr {$base + $gap + $pitch}] \
    -number_of_straps [expr {($pairs - 1) / 2}] -nets VSS
}

# Sensor: its VDDS and VSS pins run upright on M7, and M8 straps of its own cross them. VSS joins
# the core's M9 straps that pass over the sensor, VDDS its own M9 strap above.
define_pdn_grid -name sensor -macro -cells vt_monitor -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0 -nets {VDDS VSS}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
