# Detailed route of the ECO stage, one attempt in a fresh session: reads the database that
# flow/eco.tcl wrote after its incremental global route, routes the nets whose wires it destroyed
# (their guides are in the database), and writes eco.odb with its extracted parasitics. Nets on
# pins that an earlier attempt named without an access point (DRT-1231) lose their wires first.
# When the router stops on such a pin again, the pins go to eco_no_access.txt and the session
# ends without eco.odb.
source flow/common.tcl

set stage $::env(ECO_STAGE)
read_db $build/${stage}_groute.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set no_access $build/${stage}_no_access.txt

# Every unrouted signal net needs a guide, or the router skips it
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  if {![llength [$net getGuides]]} { incr unguided }
}
puts "eco route: unrouted nets without a guide: $unguided"
if {$unguided} { error "eco route: $unguided unrouted nets have no guide in ${stage}_groute.odb" }

set pins {}
if {[file exists $no_access]} {
  set file [open $no_access]
  set pins [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
set cleared 0
foreach pin_name $pins {
  set inst [$block findInst [regsub {/[^/]+$} $pin_name {}]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $pin_name {}]]}]
  if {$iterm eq "NULL"} { error "eco route: no pin $pin_name in the database" }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco route: attempt $::env(ECO_ATTEMPT), [llength $pins] pins named earlier, wires of $cleared nets destroyed"

set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter 10 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set named [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set pin
  }]
  if {![llength $named]} { error "eco route: detailed route failed: $message" }
  set file [open $no_access a]
  puts $file [join $named \n]
  close $file
  puts "eco route: stopped at [llength $named] pins without access point after\
    [expr {[clock seconds] - $start}] s"
  exit 3
}
puts "detailed route: [expr {[clock seconds] - $start}] s"
set_thread_count $::env(THREADS)
set antennas [check_antennas]
puts "antenna violations: $antennas"
report_design_area
write_db $build/$stage.odb

# Slack after the change, on the new routing extracted in this session now that the database is
# written
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
foreach name $corners {
  read_spef {*}[corner_scope $name] $build/$stage.spef
}
read_sdc constraints/$level.func.sdc
source flow/eco_summary.tcl
timing_summary "after"
