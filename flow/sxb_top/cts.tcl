# Top clock tree, sourced by the clock tree stage in place of its own tree: one trunk from the clk
# pin that drives the partitions' clock pins and the taps of the top's register groups, each
# partition pin early by its partition's own insertion

source flow/sxb_top/clock_report.tcl
set dbu [$block getDbUnitsPerMicron]

# Clock layers and the trunk's rule
# Clock nets are routed on M6 and M7 (the global route hook sets the same range) and estimated
# with those layers' RC. Trunk nets keep the minimum width and get twice its spacing. A wider wire
# breaks the deck either way: an even multiple of the minimum fails M4.W.3 to M7.W.3, and an odd one
# fails V6.M7.AUX.2 (and V4, V5 alike), which wants each via exactly as wide as the metal above it,
# under the router's single-cut vias.
set_routing_layers -signal M2-$top_layer -clock M6-$top_layer
set_wire_rc -clock -layers {M6 M7}
set widths {}
set spacings {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend widths $layer *1
  lappend spacings $layer [expr {$layer in {M4 M5 M6 M7} ? "*2" : "*1"}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# The placement estimate treats a clock net that drives only sinks as a signal net. Once the leaf
# trees are built, clock wires are estimated as trunk wires on M6 and M7, which the balance depends
# on. Leaf nets are short, so their error is a few picoseconds.
proc set_trunk_wire_rc {} {
  set values {}
  foreach {direction name} {h M6 v M7} {
    lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $name]] resistance capacitance
    lappend values -${direction}_resistance [expr {$resistance * 1e-9}] \
      -${direction}_capacitance [expr {$capacitance * 1e9}]
  }
  set_wire_rc -clock {*}$values
}

# Hold from the top's input ports is repaired in this stage with the delay cells, as the other
# paths are. The boundary registers' clocks arrive about 100 ps after the register that the port
# delays count from, so 1,618 port paths missed hold by up to 109 ps after the tree, and the
# global route stage's plain-buffer pass was still in its first iteration over them after
# 25 minutes.
proc repair_hold_with_delay_cells {args} {
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold {*}$args
  set_dont_use $::dont_use
}

# Partitions' insertion delay, midway between the earliest and latest register arrival that each
# view states for its clk pin
set insertion [dict create]
dict for {macro range} [partition_insertion] {
  dict set insertion $macro [mean $range]
  puts [format "%s view: clock insertion %.1f ps (%.1f to %.1f)" $macro [dict get $insertion $macro] {*}$range]
}

# Centre line at the clk pin, and the stretches of it that no macro or halo covers. Registers are
# grouped by the stretch nearest to them in y.
set clock_port [$block findBTerm clk]
set clock_pin [[lindex [$clock_port getBPins] 0] getBBox]
set center_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set covered {}
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
  if {[$box xMin] - $margin <= $center_x * $dbu && [$box xMax] + $margin >= $center_x * $dbu} {
    lappend covered [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
  }
  if {[[$inst getMaster] getName] eq "vt_monitor"} {
    set sensor_box $box
    set sensor_margin $margin
  } else {
    if {[[$inst getMaster] getName] eq "sxb_safety"} { set safety_box $box }
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
}
set stretches {}
set free_from [$core yMin]
foreach span [concat [lsort -integer -index 0 $covered] [list [list [$core yMax] [$core yMax]]]] {
  lassign $span low high
  if {$low - $free_from >= 2 * $row_height * $dbu} {
    lappend stretches [list $free_from $low]
  }
  set free_from [expr {max($free_from, $high)}]
}
set west_edge [expr {$west_edge / double($dbu)}]
set east_edge [expr {$east_edge / double($dbu)}]

# Height in um of the rows that cross the centre line between two heights in dbu
proc rows_on_center {low high} {
  set height 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $::center_x * $::dbu || [$box xMax] < $::center_x * $::dbu} continue
    if {[$box yMin] < $low || [$box yMax] > $high} continue
    incr height [$box dy]
  }
  return [expr {$height / double($::dbu)}]
}

# Trunk nodes, each as {x y}. Most stretches of the centre line are channels without rows, where
# legalization would move a node's buffers a strip away, and the strip below the sensor's halo
# holds 3 um of rows, over which the M8 straps stop at the halo. The trunk therefore stops only in
# the strips at the die's edges, which have 6 to 8 um of rows on the centre line, and beside the
# sensor, east of its halo, where the middle band's rows run its full height under their own band
# of M5 straps.
set nodes {}
foreach stretch $stretches {
  lassign $stretch low high
  if {[rows_on_center $low $high] >= 4.0} {
    lappend nodes [list $center_x [expr {($low + $high) / 2.0 / $dbu}]]
  }
}
lappend nodes [list [expr {[$sensor_box xMax] / double($dbu) + $sensor_margin / double($dbu) + 3.5}] \
  [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]]
# The global router takes a net that crosses the safety partition around its east side, where
# every layer is open, so the trunk wire from the south strip to the middle band came out 120 um
# longer than its estimate and the north half of the tree 150 ps late (top route 1). The trunk
# stops in the rows beside that side instead, under M5 straps of its own.
set safety_node_offset 5.0
lappend nodes [list [expr {[$safety_box xMax] / double($dbu) + $safety_node_offset}] \
  [expr {([$safety_box yMin] + [$safety_box yMax]) / 2.0 / $dbu}]]
set nodes [lsort -real -index 1 $nodes]
set bands [lmap stretch $stretches {expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2.0 / $dbu}}]
puts "trunk nodes at [lmap node $nodes {format (%.2f,%.2f) {*}$node}]"
puts "register bands at y [lmap y $bands {format %.2f $y}]"

# Index of the nearest entry of a list of heights
proc nearest {values y} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $y) < abs([lindex $values $best] - $y)} { set best $index }
  }
  return $best
}
proc nearest_node {y} {
  nearest [lmap node $::nodes {lindex $node 1}] $y
}
set hub [nearest_node [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
puts [format "trunk hub at (%.2f,%.2f)" {*}[lindex $nodes $hub]]


# The root node is the one at the clk pin. Nodes north of the hub hang off the hub and every
# other node hangs off the root, so no branch climbs past its sinks and comes back. In top route 5
# the partition trunk climbed to the hub and came down again to the safety partition's pin, which
# cost about 250 ps.
proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}
set root [nearest [lmap node $nodes {lindex $node 1}] [expr {[$clock_pin yMin] / double($dbu)}]]
proc parent {node} {
  if {$node == $::root} { return -1 }
  if {[lindex $::nodes $node 1] > [lindex $::nodes $::hub 1]} { return $::hub }
  return $::root
}
proc trunk_length {node} {
  set length 0.0
  while {[set above [parent $node]] >= 0} {
    set length [expr {$length + [distance [lindex $::nodes $above] [lindex $::nodes $node]]}]
    set node $above
  }
  return $length
}

# Placement estimate takes a net that drives only sinks for a signal net, so a partition pin's
# driver stands in the row nearest the pin, and the long wire lies on the clock net above it.
# The partition pins sit in channels that have no rows on the centre line.
proc nearest_site {x y} {
  set best {}
  set best_length Inf
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_x [expr {min(max($x, [$box xMin] / double($::dbu) + 1.0), [$box xMax] / double($::dbu) - 1.0)}]
    set site_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set length [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$length < $best_length} {
      set best [list $site_x $site_y]
      set best_length $length
    }
  }
  return $best
}

# The sensor's pins are reached only on their M4 lanes through the west strip of its halo, so a
# clock buffer for one stands west of the halo at the pin's height, a little west of the data
# pins' buffers. The nearest row site was south of the halo, and the ring clock's wire then
# climbed through the closed M5 and M6 to the pin (top route 8).
proc sensor_pin_site {cell y} {
  set width [expr {[[[ord::get_db] findMaster $cell] getWidth] / double($::dbu)}]
  set halo_west [expr {([$::sensor_box xMin] - $::sensor_margin) / double($::dbu)}]
  return [list [expr {$halo_west - 3.0 - $width}] $y]
}

# Node that feeds a partition pin: the one that reaches it soonest, counting trunk wire from the
# root and 50 um for each buffer on the way. The pins are to be early, and on M7 a wire over a
# partition runs straight.
proc pin_node {x y} {
  set best 0
  set best_cost Inf
  for {set node 0} {$node < [llength $::nodes]} {incr node} {
    set stages [expr {$node == $::root ? 0 : ([parent $node] == $::root ? 1 : 2)}]
    set cost [expr {[trunk_length $node] + [distance [lindex $::nodes $node] [list $x $y]] + 50.0 * $stages}]
    if {$cost < $best_cost} {
      set best $node
      set best_cost $cost
    }
  }
  return $best
}

# Node that feeds a register group: the nearest by wire length
proc group_node {x y} {
  set best 0
  for {set node 1} {$node < [llength $::nodes]} {incr node} {
    if {[distance [lindex $::nodes $node] [list $x $y]] < [distance [lindex $::nodes $best] [list $x $y]]} {
      set best $node
    }
  }
  return $best
}

# Trunk cells. The tree builder skips a net whose driver is one of its own buffers, so the taps
# use a size that it is not given.
set trunk_cell BUFx24_ASAP7_75t_R
set tap_cell BUFx16f_ASAP7_75t_R
set leaf_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc first_load {inst} {
  return [$inst find_pin A]
}

# One clock's structure. Registers are grouped by band and by column (W and E beside the
# partitions) or half of the die between them (L and R of the centre line). Each group gets a tap
# at its sinks' centre, with a repeater halfway when the group lies far from its node, and each
# partition pin a driver of its own at its node, so that the balance can delay either alone. A
# node buffer drives the node's taps, pin drivers and the node buffers that hang off it. The
# x offset keeps one clock's buffers beside the other's. Returns the partition pins with their
# drivers, the register groups, the taps' entries and the leaf nets.
proc build_clock {clock offset} {
  global dbu center_x west_edge east_edge nodes bands tap_cell trunk_cell
  set partition_pins {}
  set groups [dict create]
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} continue
    set macro [[[$iterm getInst] getMaster] isBlock]
    set box [expr {$macro ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$macro} {
      lappend partition_pins [list $pin $x $y]
      continue
    }
    set side [expr {$x < $west_edge ? "W" : ($x < $center_x ? "L" : ($x <= $east_edge ? "R" : "E"))}]
    dict lappend groups "[nearest $bands $y]$side" [list $pin $x $y]
  }

  set node_loads [dict create]
  set taps [dict create]
  set leaf_nets [dict create]
  foreach group [lsort [dict keys $groups]] {
    set sinks [dict get $groups $group]
    set x [mean [lmap sink $sinks {lindex $sink 1}]]
    set y [mean [lmap sink $sinks {lindex $sink 2}]]
    set tap [insert_buffer -net $clock -load_pins [lmap sink $sinks {lindex $sink 0}] -buffer_cell $tap_cell \
      -location [list $x $y] -buffer_name ${clock}_tap_$group -net_name ${clock}_leaf_$group]
    dict set leaf_nets $group [get_full_name [get_nets -of_objects [$tap find_pin Y]]]
    set node [group_node $x $y]
    lassign [lindex $nodes $node] node_x node_y
    set entry $tap
    if {abs($x - $node_x) + abs($y - $node_y) > 80.0} {
      set entry [insert_buffer -net $clock -load_pins [first_load $tap] -buffer_cell $tap_cell \
        -location [list [expr {($x + $node_x) / 2}] [expr {($y + $node_y) / 2}]] -buffer_name ${clock}_rib_$group \
        -net_name ${clock}_rib_net_$group]
    }
    dict set taps $group $entry
    dict lappend node_loads $node [first_load $entry]
  }

  set drivers [dict create]
  foreach sink $partition_pins {
    lassign $sink pin x y
    set site [nearest_site $x $y]
    set shift $offset
    if {[get_property [$pin instance] ref_name] eq "vt_monitor"} {
      set site [sensor_pin_site $trunk_cell $y]
      set shift 0.0
    }
    set node [pin_node {*}$site]
    set name [get_full_name [$pin instance]]
    set driver [insert_buffer -net $clock -load_pins [list $pin] -buffer_cell $trunk_cell \
      -location [list [expr {[lindex $site 0] + $shift}] [lindex $site 1]] -buffer_name ${clock}_pin_$name \
      -net_name ${clock}_pin_net_$name]
    dict set drivers [get_full_name $pin] $driver
    dict lappend node_loads $node [first_load $driver]
    puts [format "%s/%s: driver at (%.2f,%.2f) from the node at (%.2f,%.2f)" $name [get_property $pin lib_pin_name] \
      {*}$site {*}[lindex $nodes $node]]
  }

  # Node buffers from the far nodes inwards, the root's last
  set order {}
  for {set node 0} {$node < [llength $nodes]} {incr node} {
    lappend order [list $node [trunk_length $node]]
  }
  foreach item [lsort -real -decreasing -index 1 $order] {
    set node [lindex $item 0]
    set loads [expr {[dict exists $node_loads $node] ? [dict get $node_loads $node] : {}}]
    if {![llength $loads]} continue
    lassign [lindex $nodes $node] x y
    set buffer [insert_buffer -net $clock -load_pins $loads -buffer_cell $trunk_cell \
      -location [list [expr {$x + $offset}] $y] -buffer_name ${clock}_node_$node -net_name ${clock}_node_net_$node]
    if {$node != $::root} { dict lappend node_loads [parent $node] [first_load $buffer] }
  }
  return [list $drivers $groups $taps $leaf_nets]
}

# Sets the trunk rule on every clock net that drives a buffer, from the clock port down through
# the leaf trees. Nets that drive only sinks keep the minimum width.
proc apply_trunk_rule {clock} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set pending [list [$block findNet $clock]]
  set count 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend below $output }
    }
    if {[llength $below]} {
      $net setNonDefaultRule $rule
      incr count
      set pending [concat $pending $below]
    }
  }
  return $count
}

# The fabric clock, and the ring clock alike since its registers lie along the whole die
lassign [build_clock clk 0.0] drivers groups taps leaf_nets
lassign [build_clock ring_clk 6.0] ring_drivers ring_groups ring_taps ring_leaf_nets
set tree_nets [concat [dict values $leaf_nets] [dict values $ring_leaf_nets]]

# The sensor's clock has a single sink, which the tree builder leaves alone. It gets a buffer
# west of the halo at its pin and a repeater at every trunk node up to the sensor instead.
set loads [get_pins -of_objects [get_nets sns_clk] -filter "direction == input"]
set pin_box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
set loads [first_load [insert_buffer -load_pins $loads -buffer_cell $tap_cell \
  -location [sensor_pin_site $tap_cell [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] \
  -buffer_name sns_clk_pin -net_name sns_clk_pin_net]]
foreach node [lsort -real -decreasing -index 1 $nodes] {
  lassign $node x y
  if {$y * $dbu > [$sensor_box yMax]} continue
  set loads [first_load [insert_buffer -load_pins $loads -buffer_cell $tap_cell \
    -location [list [expr {$x + 3.0}] $y] -buffer_name sns_clk_repeater -net_name sns_clk_repeater]]
}

# Leaf trees under the taps. Only the listed nets get a tree, so the trunks keep their buffers.
clock_tree_synthesis -clk_nets $tree_nets -root_buf [lindex $leaf_buffers end] -buf_list $leaf_buffers \
  -sink_clustering_enable

# The builder leaves some leaf trees' buffers far from their registers: all eight of group 1L's
# leaf buffers stood in the south strip, 50 to 56 um below their registers beside the safety
# partition, and the 18 registers on one of them saw 68.7 ps of clock slew at TT (top route 8).
# Each buffer of a leaf tree that stands more than 10 um from the centre of its loads is moved
# there, with its dummy loads, leaves first. The balance below legalizes them.
set far_limit 10.0
set moved {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set xs {}
    set ys {}
    set dummies {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $xs]} continue
    set box [$inst getBBox]
    set dx [expr {round([mean $xs] - ([$box xMin] + [$box xMax]) / 2.0)}]
    set dy [expr {round([mean $ys] - ([$box yMin] + [$box yMax]) / 2.0)}]
    if {abs($dx) + abs($dy) <= $far_limit * $dbu} continue
    foreach cell [concat [list $inst] $dummies] {
      lassign [$cell getLocation] x y
      $cell setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    dict set moved [$inst getName] 1
  }
}
puts "leaf tree buffers moved to their loads: [dict size $moved]"
set_propagated_clock [all_clocks]
set_trunk_wire_rc

# Nets that insert_buffer creates are signal nets, and the placement estimate gives those the
# signal wire's resistance. Every net of the trunks and their delay cells is marked as a clock net.
proc mark_clock_nets {} {
  set pending [lmap port {clk ring_clk sns_clk} {[ord::get_db_block] findNet $port}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} { lappend pending $output }
    }
  }
}

# Register arrival of each partition (pin arrival and the view's insertion) and of each group,
# keyed by the input of the buffer that drives it, ahead of which a delay would go
# The placement estimate takes a clock net that drives only sinks (a leaf net or a partition pin's
# net) for a signal net. While the balance measures, signal wires take M6 and M7's RC, on which
# those nets are routed, and the platform's RC afterwards.
proc measure {} {
  mark_clock_nets
  set_wire_rc -signal -layers {M6 M7}
  estimate_parasitics -placement
  sta::find_timing
  set found [dict create]
  dict for {name driver} $::drivers {
    set pin [get_pins $name]
    set master [get_property [$pin instance] ref_name]
    dict set found [get_full_name [first_load $driver]] [expr {[arrival $pin] + [dict get $::insertion $master]}]
  }
  dict for {group sinks} $::groups {
    dict set found [get_full_name [first_load [dict get $::taps $group]]] [mean [lmap sink $sinks {arrival [lindex $sink 0]}]]
  }
  source $::platform/setRC.tcl
  set_trunk_wire_rc
  return $found
}

# Delay cells and their delay at the slow corner, longest first. Hold buffers serve as delay cells
# here, although repair leaves them out, because one of them gives up to four buffers' delay.
set delay_cells {HB4xp67_ASAP7_75t_R 86.0 HB3xp67_ASAP7_75t_R 64.0 HB2xp67_ASAP7_75t_R 44.0
  HB1xp67_ASAP7_75t_R 32.0 BUFx2_ASAP7_75t_R 20.0}

# Inserts delay cells ahead of a buffer's input, adding up to at most the delay. They sit at the
# buffer, so that the last of them drives a short wire.
proc delay_ahead {pin_name delay} {
  set cells {}
  foreach {cell step} $::delay_cells {
    while {$delay >= $step} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  set box [[sta::sta_to_db_inst [[get_pins $pin_name] instance]] getBBox]
  set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  foreach cell $cells {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell -location $location \
      -buffer_name clk_delay -net_name clk_delay_net
  }
  return [llength $cells]
}

# Balance on legal sites, to the latest partition or group. Each round fills every shortfall from
# below and legalizes the new cells, which moves its neighbours a little, so the target stays put
# and a few picoseconds above it are left as they are.
detailed_placement -max_displacement {2000 400}
set now [measure]
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement
report_clock_arrivals "clock tree stage, before the balance"
set target [tcl::mathfunc::max {*}[dict values $now]]
for {set round 0} {$round < 4} {incr round} {
  set cells 0
  set asked 0.0
  dict for {entry value} $now {
    if {$target - $value > 12.0} {
      incr cells [delay_ahead $entry [expr {$target - $value}]]
      set asked [expr {$asked + $target - $value}]
    }
  }
  if {!$cells} break
  detailed_placement -max_displacement {2000 400}
  set before $now
  set now [measure]
  set gained [tcl::mathop::+ {*}[lmap entry [dict keys $now] {expr {[dict get $now $entry] - [dict get $before $entry]}}]]
  puts [format "balance round %d: %d cells, %.0f of %.0f ps asked, target %.1f ps" $round $cells $gained $asked $target]
}
check_placement -verbose
global_connect

# Trunk rule on the finished trunks, delay cells included
foreach clock {clk ring_clk} {
  puts "$clock trunk nets on the trunk rule: [apply_trunk_rule $clock]"
}
mark_clock_nets
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement
report_clock_arrivals "clock tree stage, after the balance"
source $platform/setRC.tcl
set_trunk_wire_rc
