# Clock tree stage: tree, repair on propagated clocks at the slow and fast corners, detailed placement
source flow/common.tcl

read_db $build/place.odb
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# A level with its own clock structure builds it in its hook. Elsewhere the macros' clock pins
# leave their nets while the tree is built, because the tree builder would give them a separate
# macro tree, clocked far from the registers that talk to them. They go back on the register tree.
set start [clock seconds]
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
} else {
  set parked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin] || ![get_property $pin is_clock]} continue
      lappend parked $iterm [$net getName]
      $iterm disconnect
    }
  }

  # The global router lays the nets above the leaves on M4 to M6, so the tree and its estimate
  # take those layers' fitted RC. Leaf nets route on M2 and M3 and are timed as signal nets.
  set_layer_parasitics
  set_wire_rc -clock -layers {M4 M5 M6}

  # Clock buffers by level. The slice's tree is seven buffers deep, and BUFx12f takes about 9 ps
  # less a stage than BUFx12. In the safety partition it let the builder cluster 20 registers a
  # leaf, and the two levels left above the leaves crossed the SRAMs on long unbuffered nets.
  set clock_buffers [dict get {
    sxb_slice  {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    sxb_safety {BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  } $level]

  # Branch buffers stay where the tree puts them, over an SRAM too, and are legalized at the end
  # of the stage. Placed around the SRAMs, every branch of the safety partition's tree moved into
  # its middle column, and the leaves in the outer channels hung on 40 um of unbuffered wire.
  clock_tree_synthesis -root_buf [lindex $clock_buffers 0] -buf_list [lindex $clock_buffers 1] \
    -sink_clustering_enable -repair_clock_nets -no_obstruction_aware

  # Each macro clock pin gets a buffer of its own beside it, fed from the net above the nearest
  # leaf of the tree that grew from its own net. An SRAM's clock pin takes 25 fF, which on a
  # shared leaf would make that leaf's registers late. The buffer is a BUFx16f, because behind
  # a BUFx12 the SRAMs lagged the registers' mean by about 10 ps.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    set root $parent
    while {1} {
      set source [$root getFirstOutput]
      if {$source eq "NULL" || ![string match "BUF*" [[[$source getInst] getMaster] getName]]} break
      set root [[[$source getInst] findITerm A] getNet]
    }
    lappend leaves [list $parent [$root getName] [[$driver getInst] getLocation]]
  }
  set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set index 0
  foreach {iterm root} $parked {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance Inf
    foreach leaf $leaves {
      lassign $leaf parent leaf_root location
      if {$leaf_root ne $root} continue
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of the $root tree for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$best getName]]
    incr index
  }
}
puts "clock tree: [expr {[clock seconds] - $start}] s"

# Port delays now count from the registers' mean arrival, which the SDC finds on the built tree
# and its estimate
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
report_clock_skew -digits 1
report_checks -path_delay min_max -format slack_only -digits 1

# The scan enable is a constant under the functional case analysis, so repair never buffered its
# net (over 1,900 loads in the safety partition). It is repaired as a free net, since it switches
# in shift.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup first, then hold. Once the port delays count from a register's clock pin, every move of
# the setup repair retimes the cones of all ports, about a second a move on the slice against a
# few ms on ideal clocks. The pass is bounded (457 moves in 8 minutes on the slice), and global
# routing repairs again.
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_iterations 10

# The SRAMs' own hold check takes about 50 ps at their inputs, and the margin covers the
# difference between placement parasitics and extraction. Hold repair may use the HB delay cells,
# which the platform's list bars with the other *xp* sizes: with plain BUFx2 alone the safety
# partition took 2,459 hold buffers, with HB cells 858. Paths from input ports wait for global
# route, whose parasitics judge their narrow windows better.
repair_hold_with_delay_cells -hold_margin 15 -max_buffer_percent 30

# New buffers on the nets of one copy join its fence
if {[llength [$block getGroups]]} {
  puts "buffers joined to fences: [join_fences $block]"
}

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/cts.odb

# Timing on the built tree
estimate_parasitics -placement
report_tns -max -digits 1
report_tns -min -digits 1
foreach name $corners {
  puts "setup and hold at $name"
  set scene [expr {[llength $corners] > 1 ? [list -scenes $name] : {}}]
  report_checks -path_delay max {*}$scene -format slack_only -digits 1
  report_checks -path_delay min {*}$scene -format slack_only -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area


# Arrival by register group (the top reports from its own hook)
if {![file exists flow/$level/clock_report.tcl]} {
  source flow/clock_report.tcl
}
