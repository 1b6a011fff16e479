# Top repair after legalization, sourced by the placement stage after detailed placement

# Repair puts buffers at the Steiner points of a net, and at the top many of those lie over a
# partition or in a channel without rows. Legalization then moves them to the nearest rows, often
# a strip or a column away, and a net that met timing before crosses the die two or three times.
# Repair and legalization alternate here until the worst slack stops improving.
set_dont_use $dont_use

# The floorplan fixed the feedthrough flops and the buffers that it placed itself. They are
# released here, so that later legalization can make room beside them for clock and repair
# buffers. The taps stay fixed.
# The sensor's pin buffers stay fixed and are kept from repair with their lane nets, so that no
# later stage moves, removes or buffers the wire between a buffer and its pin in the halo.
set released 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "FIRM" || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {^sensor_(in|out)_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "vt_monitor"} { $net setDoNotTouch 1 }
      }
    }
    incr kept
    continue
  }
  $inst setPlacementStatus PLACED
  incr released
}
puts "cells placed by the floorplan released: $released, sensor pin buffers kept: $kept"

# Synthesis maps every constant to one tie cell of each kind, whose nets then span the die (the
# slices' slice_id pins and the reset synchronizers' inputs had 1.1 to 1.2 ns of slew in top route
# 5). Each load gets a tie cell of its own.
foreach {cell port} {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Port buffers next to their ports. The global placer pulls a port's buffer towards the pin at
# the other end of its net, and the scan ports of the northern slices kept 250 to 300 um of wire
# between buffer and port (929 ps of slew), which repair left alone. With the buffer at the port
# the long wire is an inner net, and repair splits every net over 250 um once, with a buffer that
# legalization takes to the middle band. Pieces of 120 um took 1,361 buffers, filled the rows of
# the feedthrough's second stage to 103%, and global routing did not converge (top route 2).
# Parasitics are estimated again first: when the setup repair above finds no violation, moving a
# cell here stopped the stage with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} continue
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 50 * [$block getDbUnitsPerMicron]} continue
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved to their ports: $moved"
repair_design -max_wire_length 250
detailed_placement -max_displacement {2000 400}

estimate_parasitics -placement
set best [sta::worst_slack_cmd max]
puts [format "after legalization: worst slack %.1f ps" [expr {$best * 1e12}]]
for {set round 1} {$round <= 3 && $best < 0} {incr round} {
  repair_design
  repair_timing -setup -skip_pin_swap -repair_tns 100
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  set slack [sta::worst_slack_cmd max]
  puts [format "repair round %d: worst slack %.1f ps" $round [expr {$slack * 1e12}]]
  if {$slack <= $best} break
  set best $slack
}
optimize_mirroring
check_placement -verbose
global_connect
