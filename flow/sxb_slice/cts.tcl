# Slice clock tree, and scan chains ordered by clock leaf

# The global router lays the nets above the leaves on M4 to M6, so the tree and its estimate
# take those layers' fitted RC. Leaf nets route on M2 and M3 and are timed as signal nets.
set_layer_parasitics
set_wire_rc -clock -layers {M4 M5 M6}

# The tree is seven buffers deep, and BUFx12f takes about 9 ps less a stage than BUFx12
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list BUFx12f_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets -no_obstruction_aware

# The ring's output registers follow their pins east along the south edge, while the ring node's
# registers sit near x 20 um, and the H-tree hung the eastern ones on leaves up to 86 um away
# (114.9 ps of clock slew at SS after global route). Registers more than 20 um from their leaf
# buffer move to new leaves, grouped within 30 um in x, under one new branch buffer on the root
# net, so that they stay three buffers deep like the rest.
set ring_leaf_reach 20.0
set ring_group_span 30.0
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set far {}
set root_net ""
foreach net [$block getNets] {
  if {![string match "clknet_*ring_clk" [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $ring_leaf_reach * $dbu} continue
    lappend far [list $x $y $iterm]
    set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    set root_net [[$branch findITerm A] getNet]
  }
}

set groups {}
set group {}
foreach sink [lsort -integer -index 0 $far] {
  if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $ring_group_span * $dbu} {
    lappend groups $group
    set group {}
  }
  lappend group $sink
}
if {[llength $group]} { lappend groups $group }

proc new_clock_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

if {[llength $groups]} {
  set centres {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    lappend centres [list $x $y]
  }
  set branch_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
  set branch_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
  set branch_net [new_clock_buffer $block $leaf_master ring_branch $root_net $branch_x $branch_y]
  set index 0
  foreach group $groups centre $centres {
    set leaf_net [new_clock_buffer $block $leaf_master ring_leaf_$index $branch_net {*}$centre]
    incr index
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $leaf_net
    }
  }
}
puts "ring_clk leaves: [llength $far] registers moved to [llength $groups] new leaf buffers"

# The builder clusters the clock gates by location with the registers, and one leaf drove four
# gates spread from x 158 to 226 um, the farthest 66 um from its buffer (92.8 ps of slew at that
# gate at SS after global route, against the 60 ps clock slew limit at TT). A gate more than
# 25 um from its leaf buffer gets a leaf buffer of its own beside it, driven from the same
# branch net, so that it stays at the same depth.
set gate_leaf_reach 25.0
set far_gates {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_clk" [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $gate_leaf_reach * $dbu} continue
    lappend far_gates [list $iterm [[$leaf findITerm A] getNet] $x $y]
  }
}
set index 0
foreach entry $far_gates {
  lassign $entry iterm branch x y
  set leaf_net [new_clock_buffer $block $leaf_master gate_leaf_$index $branch $x $y]
  incr index
  $iterm disconnect
  $iterm connect $leaf_net
}
puts "clock gate leaves: [llength $far_gates] gates moved to leaf buffers of their own"

# Scan flops of one input buffer sit interleaved under eight clock gates, so a chain stitched by
# placement alone passed from one gate's leaf to another's at almost every hop. Each hop is a
# QN to SI wire with no logic, and the two leaves share nothing below the gates' common driver,
# so it took a hold buffer at FF (4,268 of slice route 5's 5,116 at the tree stage). Each chain
# now visits its flops leaf by leaf, in the order in which it first reaches each leaf. Its first
# and last flop stay, and a synchronizer's second stage still follows its first.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

proc hop_length {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
  set members {}
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    lappend members $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} {
    error "scan order: chain from [$bterm getName] ends after [llength $members] flops on $loads"
  }
  lappend chains $members
}

set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
set released [dict create]
foreach members $chains {
  set first [lindex $members 0]
  set last [lindex $members end]

  # Units of the chain's inner flops, a synchronizer's two stages as one
  set units {}
  set inner [lrange $members 1 end-1]
  for {set index 0} {$index < [llength $inner]} {incr index} {
    set flop [lindex $inner $index]
    if {[regexp {_sync[./]first} [$flop getName]] && $index + 1 < [llength $inner]} {
      lappend units [list $flop [lindex $inner [incr index]]]
    } else {
      lappend units [list $flop]
    }
  }

  # Leaves in the order in which the chain first reaches them, the last flop's leaf at the end
  set runs [dict create]
  foreach unit $units {
    dict lappend runs [leaf_of [lindex $unit 0]] $unit
  }
  set last_leaf [leaf_of $last]
  if {[dict exists $runs $last_leaf]} {
    set tail [dict get $runs $last_leaf]
    dict unset runs $last_leaf
    dict set runs $last_leaf $tail
  }
  set ordered [list $first]
  dict for {leaf run} $runs {
    foreach unit $run { lappend ordered {*}$unit }
  }
  lappend ordered $last

  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members $index-1]]} { incr hops_before }
    if {[leaf_of [lindex $ordered $index]] ne [leaf_of [lindex $ordered $index-1]]} { incr hops_after }
    incr length_before [hop_length [lindex $members $index] [lindex $members $index-1]]
    incr length_after [hop_length [lindex $ordered $index] [lindex $ordered $index-1]]
  }

  # Restitching: each inner flop's SI moves to its new predecessor's QN net
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set si [[lindex $ordered $index] findITerm SI]
    set previous [[[lindex $ordered $index-1] findITerm QN] getNet]
    if {[$si getNet] eq $previous} continue
    if {[$si getNet] ne "NULL"} { dict set released [[$si getNet] getName] 1 }
    $si disconnect
    $si connect $previous
  }
}

# Buffers that repair had put on a scan hop and that now drive nothing. They go through the
# resizer, which keeps the timer's graph in step: destroyed in the database alone, they crashed
# the next repair_design. The resizer wants parasitics estimated on the restitched netlist.
set idle {}
set released [dict keys $released]
while {[llength $released]} {
  set found {}
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    if {[llength [get_cells -quiet [$inst getName]]] != 1} {
      error "scan order: idle buffer [$inst getName] not found by name"
    }
    lappend found [$inst getName] [[[$inst findITerm A] getNet] getName]
  }
  set released [dict values $found]
  if {[llength $found]} {
    estimate_parasitics -placement
    remove_buffers {*}[dict keys $found]
    lappend idle {*}[dict keys $found]
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "scan order: %d chains, %d hops between clock leaves before and %d after, %.0f um of\
  hops before and %.0f after, %d idle buffers removed" [llength $chains] $hops_before $hops_after \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] [llength $idle]]

# The slot registers capture the route lookup, whose path from the route table through its
# SEC-DED check and the slot decision takes about 890 ps at SS, while every path that they
# launch has over 350 ps to spare (slice placement 5, global route). Their clock takes one more
# buffer after its leaf, about 35 ps at SS, and the capture gains it. None of them is on a path
# from or to a port, so the port registers' skew is unchanged.
set slot_leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_(primary|shadow)/slot_(lane|target)\\?\[} [$inst getName]]} continue
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend slot_leaves [[$clock_pin getNet] getName] $clock_pin
}
set index 0
dict for {leaf_name pins} $slot_leaves {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set slot_net [new_clock_buffer $block $leaf_master slot_$index [$block findNet $leaf_name] $x $y]
  incr index
  foreach pin $pins {
    $pin disconnect
    $pin connect $slot_net
  }
}
puts "slot registers: [tcl::mathop::+ 0 {*}[lmap pins [dict values $slot_leaves] {llength $pins}]] behind $index delay buffers on their leaves"
