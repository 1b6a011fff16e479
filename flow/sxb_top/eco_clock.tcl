# Clock ECO of the top, on the second ECO pass's routed database. Repair leaves clock nets alone,
# so a trunk net whose far pins end over the slew limit on the routed extraction keeps them. Each
# such pin gets a repeater of the trunk's size, on the row site nearest the midpoint between its
# driver and itself, so that the long branch leaves the trunk net and the trunk drives the
# repeater's pin instead. The branch's partition or tap then gets its clock one buffer later, on a
# shorter wire. The stage legalizes the repeaters alone, routes the changed nets again in the ECO
# stage's detailed route (flow/eco_route.tcl) and reads the result on a new extraction.
source flow/common.tcl

set stage $::env(ECO_STAGE)
read_db $build/$::env(ECO_CLOCK_SOURCE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
set_layer_parasitics
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source flow/sxb_top/global_route.tcl
set stage_start [clock seconds]

set extract_script [join [list \
  "read_db $build/$::env(ECO_CLOCK_SOURCE).odb" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
  "write_spef $build/${stage}_route.spef" \
  exit] \n]
exec openroad -no_init << $extract_script > $build/${stage}_extract.log 2>@1
estimate_parasitics -placement
foreach name $corners {
  read_spef {*}[corner_scope $name] $build/${stage}_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source flow/eco_summary.tcl
timing_summary "before"

# Input pins of clock nets over the slew limit at the slow corner, the first in the list. The
# limit is the one that sign-off reads (0.32 ns, the kit's default maximum transition), taken at
# the worst pin. The pins are chosen on the routed extraction, which read the same slew as
# sign-off at slice 0's ring clock driver in release run 2 (323.8 ps), so no margin is
# added; a margin of 5% would also take the sensor's and slice 1's ring clock drivers (308.4 and
# 305.7 ps), whose branches share the trunk wire that the first repeater relieves, and would move
# the sensor's configuration clock later against its 80 ps hold.
set trunk_cell BUFx24_ASAP7_75t_R
set limit [sta::max_slew_check_limit]
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $iterm $driver $slew $limit]
    }
  }
}
puts "clock pins over the slew limit of $limit ps: [llength $over]"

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
proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

global_route -start_incremental
set repeaters {}
set touched [dict create]
foreach entry [lsort -real -decreasing -index 2 $over] {
  lassign $entry iterm driver slew limit
  set net [$iterm getNet]
  set name [[$iterm getInst] getName]
  lassign [center $driver] x0 y0
  lassign [center $iterm] x1 y1
  set site [nearest_site [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set repeater [insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $name/[[$iterm getMTerm] getName]]]] \
    -load_pins [get_pins $name/[[$iterm getMTerm] getName]] -buffer_cell $trunk_cell -location $site \
    -buffer_name ${name}_rep -net_name ${name}_rep_net]
  set new_net [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
  dict set touched [$net getName] $net
  dict set touched [$new_net getName] $new_net
  lappend repeaters [$block findInst [get_full_name $repeater]]
  puts [format "%s: %.1f ps (limit %.1f) on %s; repeater at (%.2f,%.2f), between (%.2f,%.2f) and (%.2f,%.2f)" \
    [$iterm getInst] [expr {$slew}] [expr {$limit}] [$net getName] {*}$site $x0 $y0 $x1 $y1]
}
foreach inst $repeaters { puts "repeater [$inst getName]" }

# Legalization moves the repeaters alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $repeaters || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[llength $repeaters]} {
  detailed_placement -max_displacement {20 4}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $repeaters {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%s legalized at (%.2f,%.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement -verbose
global_connect

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "clock eco changes: [llength $repeaters] repeaters, [dict size $touched] nets to route"
if {![llength $repeaters]} {
  puts "clock eco: no clock pin over the limit, the database is written unchanged"
  write_db $build/$stage.odb
  exit
}

# Routing as in the ECO stage: incremental global route of the changed nets, the tree's rule kept
# on them alone, then the detailed route in fresh sessions
global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt
set rules_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr rules_cleared
}
puts "non-default rules taken off unchanged nets: $rules_cleared"
write_db $build/${stage}_groute.odb
set no_access $build/${stage}_no_access.txt
file delete -force $no_access $build/$stage.odb
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  puts "clock eco detailed route, attempt $attempt (log ${stage}_route_$attempt.log)"
  set status [catch {exec env ECO_ATTEMPT=$attempt openroad -no_init -exit flow/eco_route.tcl \
    > $build/${stage}_route_$attempt.log 2>@1} message]
  if {!$status && [file exists $build/$stage.odb]} break
  if {![file exists $no_access]} {
    error "clock eco: detailed route attempt $attempt failed without a pin to clear: $message"
  }
  puts "attempt $attempt stopped at pins without access point: [exec cat $no_access]"
}
if {![file exists $build/$stage.odb]} { error "clock eco: detailed route failed in 3 attempts" }
puts [exec grep -E {^(after|eco route|detailed route|antenna|Design area|tns|clk |ring_clk |path delay)} \
  $build/${stage}_route_$attempt.log]
puts "clock eco stage: [expr {[clock seconds] - $stage_start}] s"
