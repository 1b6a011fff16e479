# Engineering change stage: repair on extracted parasitics, then incremental placement and routing
source flow/common.tcl

# The stage runs once on the routed database (eco) and, where a level asks for it, once more on
# the first pass's routed result (eco2)
set stage $::env(ECO_STAGE)
set source [dict get {eco route eco2 eco} $stage]
read_db $build/$source.odb
set block [ord::get_db_block]
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
# Nets that repair changes fall back on estimates. The top estimates them with its own layer table,
# fitted to its extraction (M7 0.192 fF/um, the platform's 0.147): on the platform's figures its
# ECO stage left 23 slew misses after its route, where it had found 8 (top route 11). The
# partitions' ECO stages were closed on the platform's figures and keep them.
if {$level eq "sxb_top"} { set_layer_parasitics } else { source $platform/setRC.tcl }
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The top's global routing settings (M7 open over the partitions, no M8 guides, the sensor's lane
# guides) hold for the stage's incremental route too. Without them the rehearsal of top route 13
# routed the stage's new nets around the partitions (122 fF behind one new buffer), and setup went
# from -70.7 ps to -1010.0 ps at SS after the stage's route.
if {$level eq "sxb_top"} {
  source flow/sxb_top/global_route.tcl
  # The feedthrough's spans and the sensor's pin lanes keep their cells and wires. Each span runs
  # about 160 um over the partitions from its middle-band repeater, where no row lies between
  # its ends, and repair could only put a buffer beside the repeater: in top route 14, 69 of the
  # stage's 181 new buffers went onto the feedthrough's nets, their new nets found no free M7
  # track in the full feedthrough band and took about 125 um of M2 to M6 besides, and 26 stage 2
  # D pins ended over the slew limit (584 ps at npu_rd_out[211] at SS). A sensor lane's net must
  # keep its one buffer for its M4 lane guides.
  set kept_nets [get_nets -of_objects [get_pins {feed_repeater_*/A feed_repeater_*/Y u_sensor/*}]]
  set_dont_touch $kept_nets
  set_dont_touch [get_cells feed_repeater_*]
  puts "nets kept out of repair: [llength $kept_nets]"
}
set stage_start [clock seconds]

# Extracted parasitics, the same for every corner since the kit has one set of rules. Extraction
# drops the router's patches from the database it works on, so the routed database is extracted
# in a session of its own and this one keeps its wires. Nets that repair changes fall back on
# placement estimates.
set extract_script [join [list \
  "read_db $build/$source.odb" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
  "write_spef $build/${stage}_route.spef" \
  exit] \n]
exec openroad -no_init << $extract_script > $build/${stage}_extract.log 2>@1
estimate_parasitics -placement
foreach name $corners {
  read_spef {*}[corner_scope $name] $build/${stage}_route.spef
}

# Port delays count from the registers' mean arrival on the extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

source flow/eco_summary.tcl
timing_summary "before"
report_check_types -max_slew -max_capacitance -violators -digits 3

# Cells and connections before repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair: slew and capacitance, setup, then hold, with small margins (ps). Each pass is bounded.
# The setup pass takes up to 30 iterations: on the slice's routed database it stopped at -5.7 ps
# after 10, and reached +0.6 ps after 30, nearly all by threshold voltage swaps (slice ECO 1).
# The first hold pass may use the HB delay cells away from input ports, as in the earlier
# stages. Repair skips an endpoint whose setup slack is below the delay of the cell it picked,
# and with the HB cells open it picks a long one: at the safety partition's compare inputs it
# inserted nothing for 21 endpoints with 91 to 97 ps of setup left (safety route 7). A second
# pass with plain buffers takes those windows and the paths from input ports. It keeps 10 ps of
# setup beside each buffer for legalization, which may move it away from the full rows at those
# inputs (safety route 4 lost 92 ps of setup that way). A margin of 30 ps left route_error_q
# unrepaired in safety route 8, where its window between hold at FF and setup at SS was 18 ps.
# The setup pass keeps every buffer: in safety route 9 it took one out of a compare input's path,
# which undoes a hold fix there, and the incremental global route then stopped with GRT-0703 on
# the merged net.
# The slice's setup margin covers what its rerouted nets lose against their placement estimates:
# the stage's repair reached +5.2 ps on its own figures in slice route 6 and signed off at -1.2 ps
# once routed (slice ECO 1: +0.6 ps and -6.6 ps). With the margin at 12 ps, repair stopped at
# +5.3 ps and the route ended at -0.4 ps, so the slice takes a second pass on that result.
set setup_margin [dict get {sxb_slice 12 sxb_safety 5 sxb_top 5} $level]
global_route -start_incremental
# Slew and capacitance are repaired on extraction with a 5% margin. The top took the global route
# stage's 20% in top route 14: repair then found 174 nets, inserted 179 buffers, mostly beside the
# drivers of long channel and feedthrough nets, and the new nets' routes left 74 pins over the
# slew limit at sign-off, where the routed database had 27.
set electrical_margin 5
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -repair_tns 100 -max_iterations 30
repair_hold_with_delay_cells -hold_margin 5 -max_buffer_percent 5
repair_timing -hold -setup_margin 10 -hold_margin 5 -max_buffer_percent 5
if {[llength [$block getGroups]]} {
  puts "buffers joined to fences: [join_fences $block]"
}

# Changed cells: new ones, and those with another master
set new_cells [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set new_cells $name $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set resized $name $inst
  }
}
# Legalization moves only new cells and cells that grew, within 10 um along the rows and 2 um
# across them where it can, as in the global route stage's last legalization. Every other cell is
# locked for it and gets its own status back afterwards. A threshold voltage swap keeps its width
# and its place: left free, such swaps were shuffled among the grown cells' sites by up to 12.6 um
# (safety route 5).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} continue
  if {[dict exists $resized $name]} {
    set width_before [[[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]] getWidth]
    if {[[$inst getMaster] getWidth] != $width_before} continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A hold buffer that the second legalization moves more than 10 um is taken out again, and its
# endpoint keeps its hold miss. In safety route 9 such moves at the full rows of the compare
# inputs' pins took setup from +5.4 ps to -157.6 ps after the stage's route, far worse than the
# hold misses they were to mend (-8.4 ps at FF).
set placed_at [dict create]
dict for {name inst} $new_cells {
  dict set placed_at $name [$inst getLocation]
}
set withdrawn {}
if {[dict size $new_cells] || [dict size $resized]} {
  if {[catch {detailed_placement -max_displacement {10 2}} message]} {
    puts "legalization within 10 x 2 um failed ($message), legalized without that limit"
    detailed_placement -max_displacement {2000 400}
    set limit [expr {10 * [$block getDbUnitsPerMicron]}]
    dict for {name inst} $new_cells {
      if {![string match "hold*" $name]} continue
      lassign [dict get $placed_at $name] x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} { lappend withdrawn $name }
    }
  }
}
if {[llength $withdrawn]} {
  remove_buffers {*}$withdrawn
  if {[catch {detailed_placement -max_displacement {10 2}}]} {
    detailed_placement -max_displacement {2000 400}
  }
  foreach name $withdrawn {
    dict unset new_cells $name
  }
}
puts "hold buffers taken out after moving over 10 um: [llength $withdrawn]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set removed [expr {[dict size $cells_before] + [dict size $new_cells] - [llength [$block getInsts]]}]

# Nets to route again: new nets, nets whose pins changed, nets on a cell that moved or changed
# master, and nets with a marker left by detailed routing. Their wires are destroyed, so that the
# router takes them up afresh.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location orientation
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] \
      && $orientation eq [$inst getOrient]} continue
    if {$master eq [[$inst getMaster] getName]} { incr moved }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set marked 0
set markers $build/[dict get {route route_drc.rpt eco eco_drc.rpt} $source]
if {[file exists $markers]} {
  set report [open $markers]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[string match "net:*" $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name]} {
      dict set touched $name $net
      incr marked
    }
  }
  close $report
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco changes: [dict size $new_cells] new cells, [dict size $resized] resized, $removed removed,\
  $moved moved by legalization, [dict size $touched] nets to route ($marked for router markers)"
set counts [dict create]
dict for {name inst} $new_cells { dict incr counts [[$inst getMaster] getName] }
dict for {master count} $counts { puts "  new $master: $count" }

# Incremental global route of the changed nets, then detailed routing, bounded in rounds like the
# routing stage. Congestion is allowed here and reported: a net taken up again for a router marker
# at an SRAM pin found no free guide beside the M5 obstruction there and stopped the stage with
# GRT-0116 (safety route 8), while the detailed router works such a spot out on its own.
global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt
# The clock nets that are not routed again lose the tree's non-default rule. Read back from the
# database, their tapered pin wires were held to the rule's doubled spacing, and the router found
# 96 M1 and M2 markers at the clock buffers of a database that its own stage had left with 2. Its
# repair rounds then worked tiles all over the partition, and one of them ended exactly on
# test_lane[27]'s 1 um M2 scan enable pin, 3 nm short of the pin's access point (DRT-1231).
set rules_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr rules_cleared
}
puts "non-default rules taken off unchanged nets: $rules_cleared"
# The detailed route runs in fresh sessions (flow/eco_route.tcl) on the database written here. Its
# pin access can stop on a pin of a cell that repair did not touch (DRT-1231, at two D pins of
# the slice's buffer entry registers in slice route 6), and a second detailed_route in the same
# session starts from the first one's state: in slice route 6 it began with the 1,271 markers
# of the stopped attempt and ended with them. Each attempt therefore reads the database again,
# destroys the wires of the nets on every pin that an earlier attempt named, and routes.
if {[dict size $touched]} {
  write_db $build/${stage}_groute.odb
  set no_access $build/${stage}_no_access.txt
  file delete -force $no_access $build/$stage.odb
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    puts "eco detailed route, attempt $attempt (log ${stage}_route_$attempt.log)"
    set status [catch {exec env ECO_ATTEMPT=$attempt openroad -no_init -exit flow/eco_route.tcl \
      > $build/${stage}_route_$attempt.log 2>@1} message]
    if {!$status && [file exists $build/$stage.odb]} break
    if {![file exists $no_access]} {
      error "eco: detailed route attempt $attempt failed without a pin to clear: $message"
    }
    puts "attempt $attempt stopped at pins without access point: [exec cat $no_access]"
  }
  if {![file exists $build/$stage.odb]} { error "eco: detailed route failed in 3 attempts" }
  puts [exec grep -E {^(after|eco route|detailed route|antenna|Design area|tns|clk |ring_clk |path delay)} \
    $build/${stage}_route_$attempt.log]
  puts "eco stage: [expr {[clock seconds] - $stage_start}] s"
  exit
}
puts "eco: nothing to repair or route, the routed database is written unchanged"
file delete -force $build/${stage}_drc.rpt
set antennas [check_antennas]
puts "antenna violations: $antennas"
report_design_area

write_db $build/$stage.odb

# Slack after the change, extracted in this session now that the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach name $corners {
  read_spef {*}[corner_scope $name] $build/$stage.spef
}
timing_summary "after"
puts "eco stage: [expr {[clock seconds] - $stage_start}] s"
