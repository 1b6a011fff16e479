# Scan chains stitched by placement, on the global-placed database

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# Chains of this level by clock, numbered in this order from scan_in[0] and scan_out[0]. The
# top's ports above its own chains belong to the partitions and are wired in the RTL.
set chain_counts [dict get {
  sxb_slice  {clk 11 ring_clk 1}
  sxb_safety {clk 3 ring_clk 1}
  sxb_top    {clk 5 ring_clk 1}
} $level]

# Clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops by clock, each as {instance x y fence}
set flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_counts $clock]} {
    lappend unclocked "[$inst getName]:$clock"
    continue
  }
  set box [$inst getBBox]
  set group [$inst getGroup]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$group eq "NULL" ? "" : [$group getName]}]]
}
if {[llength $unclocked]} {
  error "scan: [llength $unclocked] scan flops on no chain clock: [lrange $unclocked 0 4]"
}

# Splits flops into chains of balanced length by recursive bisection. Where two fences are
# present, the cut must keep each fence whole on one side, so that a chain never joins the two
# copies of the slice. Otherwise the cut runs across the longer side.
proc split_chains {records count} {
  if {$count == 1} { return [list $records] }
  set total [llength $records]
  set best {}
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $records]
    set first [dict create]
    set last [dict create]
    set index 0
    foreach record $sorted {
      set fence [lindex $record 3]
      if {$fence ne ""} {
        if {![dict exists $first $fence]} { dict set first $fence $index }
        dict set last $fence $index
      }
      incr index
    }
    set span [expr {[lindex $sorted end $axis] - [lindex $sorted 0 $axis]}]
    for {set left 1} {$left < $count} {incr left} {
      set ideal [expr {round(double($total) * $left / $count)}]
      set cut -1
      for {set step 0} {$step < $total && $cut < 0} {incr step} {
        foreach candidate [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
          if {$candidate < 1 || $candidate >= $total} continue
          set whole 1
          if {[dict size $first] > 1} {
            dict for {fence start} $first {
              if {$start < $candidate && [dict get $last $fence] >= $candidate} { set whole 0 }
            }
          }
          if {$whole} {
            set cut $candidate
            break
          }
        }
      }
      if {$cut < 0} continue
      set longest [expr {max(($cut + $left - 1) / $left, ($total - $cut + $count - $left - 1) / ($count - $left))}]
      # Shortest longest chain first, then the longer side, then the most even split of chains
      set score [expr {$longest * 10000000000 - $span * 100 + abs(2 * $left - $count)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $axis $left $cut]
      }
    }
  }
  if {$best eq ""} {
    # Fences that no straight cut separates: halve the x order and accept the joins
    set best [list {} 1 [expr {$count / 2}] [expr {$total * ($count / 2) / $count}]]
  }
  lassign $best score axis left cut
  set sorted [lsort -integer -index $axis $records]
  return [concat [split_chains [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_chains [lrange $sorted $cut end] [expr {$count - $left}]]]
}

# Orders one chain's flops: bisection down to bins of 32 flops, a serpentine over rows inside
# each bin, and each pair of halves turned so that their ends meet closest
proc order_chain {records} {
  global row_pitch
  if {[llength $records] <= 32} {
    set rows [dict create]
    foreach record $records {
      dict lappend rows [expr {[lindex $record 2] / $row_pitch}] $record
    }
    set ordered {}
    foreach row [lsort -integer [dict keys $rows]] {
      set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      lappend ordered {*}[lsort -integer $order -index 1 [dict get $rows $row]]
    }
    return $ordered
  }
  set xs [lsort -integer [lmap record $records {lindex $record 1}]]
  set ys [lsort -integer [lmap record $records {lindex $record 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $records]
  set half [expr {[llength $sorted] / 2}]
  set low [order_chain [lrange $sorted 0 [expr {$half - 1}]]]
  set high [order_chain [lrange $sorted $half end]]
  set best {}
  foreach a [list $low [lreverse $low]] {
    foreach b [list $high [lreverse $high]] {
      set distance [expr {abs([lindex $a end 1] - [lindex $b 0 1]) + abs([lindex $a end 2] - [lindex $b 0 2])}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [concat $a $b]] }
    }
  }
  return [lindex $best 1]
}

# Centre of a port's pin
proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan: port [$bterm getName] has no pin"
}

# Chains of each clock, numbered west to east by their centre, each begun at the end nearer to
# its scan_in pin
set chains {}
set port 0
dict for {clock count} $chain_counts {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flop on $clock for its $count chains"
  }
  set parts {}
  foreach part [split_chains [dict get $flops $clock] $count] {
    set centre [expr {[tcl::mathop::+ {*}[lmap record $part {lindex $record 1}]] / [llength $part]}]
    lappend parts [list $centre [order_chain $part]]
  }
  foreach part [lsort -integer -index 0 $parts] {
    set records [lindex $part 1]
    lassign [pin_centre [$block findBTerm "scan_in\[$port\]"]] pin_x pin_y
    set to_first [expr {abs([lindex $records 0 1] - $pin_x) + abs([lindex $records 0 2] - $pin_y)}]
    set to_last [expr {abs([lindex $records end 1] - $pin_x) + abs([lindex $records end 2] - $pin_y)}]
    if {$to_last < $to_first} { set records [lreverse $records] }
    lappend chains [list $port $clock [lmap record $records {lindex $record 0}]]
    incr port
  }
}

# Synchronizers: each first stage is followed in its chain by its own second stage, which it
# already drives, so that it still feeds the second stage alone and no chain ends on it. The
# safety partition's command_pattern registers count as first stages, since they take the ring
# node's pattern word straight from the ring clock (a chain of safety route 7 ended on one).
proc stage_after {flop} {
  set net [[$flop findITerm QN] getNet]
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}
set moved 0
set pairs 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  if {![regexp {_sync[./]first|^command_pattern\\?\[} [$inst getName]]} continue
  set second [stage_after $inst]
  if {[llength $second] != 1} {
    error "scan: synchronizer stage [$inst getName] drives [llength $second] flops"
  }
  incr pairs
  set from -1
  set to -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set members [lindex $chains $index 2]
    if {[lsearch -exact $members $second] >= 0} { set from $index }
    if {[lsearch -exact $members $inst] >= 0} { set to $index }
  }
  if {[lindex $chains $from 1] ne [lindex $chains $to 1]} {
    error "scan: synchronizer stages [$inst getName] and [$second getName] on different clocks"
  }
  set members [lindex $chains $from 2]
  set position [lsearch -exact $members $second]
  if {$from == $to && $position == [lsearch -exact $members $inst] + 1} continue
  lset chains $from 2 [lreplace $members $position $position]
  set members [lindex $chains $to 2]
  set position [lsearch -exact $members $inst]
  lset chains $to 2 [linsert $members [expr {$position + 1}] $second]
  incr moved
}

# Chain ends at the top. Its chains span the die while every scan port sits on the south edge,
# so the functional port budgets would fail on the wire from a chain's end. The flop nearest to
# each port becomes the chain's first or last, and the long hop moves inside the chain, where it
# has the whole period. Synchronizer stages keep their place.
proc nearest_flop {members bterm} {
  lassign [pin_centre $bterm] pin_x pin_y
  set best {}
  set best_distance {}
  foreach inst $members {
    if {[regexp {_sync[./](first|second)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set pulled 0
if {$level eq "sxb_top"} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] port clock members
    set last [nearest_flop $members [$block findBTerm "scan_out\[$port\]"]]
    set members [lsearch -all -inline -not -exact $members $last]
    set first [nearest_flop $members [$block findBTerm "scan_in\[$port\]"]]
    set members [lsearch -all -inline -not -exact $members $first]
    lset chains $index 2 [list $first {*}$members $last]
    incr pulled 2
  }
}

# Places a new port buffer at its pin, inside the core and outside every fence
proc place_at_pin {inst bterm} {
  global block
  lassign [pin_centre $bterm] x y
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} continue
    foreach box [$region getBoundaries] {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
      set below [expr {[$box yMin] - [$master getHeight]}]
      set above [$box yMax]
      if {$below >= [$core yMin] && ($y - $below < $above - $y || $above + [$master getHeight] > [$core yMax])} {
        set y $below
      } else {
        set y $above
      }
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching. Each scan_in port drives its chain through a buffer, and the last flop drives its
# scan_out port through the port buffer that held it low. Nets that held SI or a port low lose
# their loads, and their tie cells go with them.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set released {}
set added 0
set ties 0
set links 0
foreach chain $chains {
  lassign $chain port clock members

  set bterm [$block findBTerm "scan_in\[$port\]"]
  set input [$bterm getNet]
  set previous "NULL"
  foreach iterm [$input getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$previous eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $previous
    place_at_pin $buffer $bterm
    incr added
  }

  foreach flop $members {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { dict set released [[$si getNet] getName] 1 }
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_link_[incr links]"]
    }
    set previous [$qn getNet]
  }

  set bterm [$block findBTerm "scan_out\[$port\]"]
  set output [$bterm getNet]
  set driver "NULL"
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set a [[$driver getInst] findITerm A]
    if {[$a getNet] ne "NULL"} { dict set released [[$a getNet] getName] 1 }
    $a disconnect
    $a connect $previous
  } else {
    if {$driver ne "NULL"} {
      if {![string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$port\] is driven by [[$driver getInst] getName]"
      }
      odb::dbInst_destroy [$driver getInst]
      incr ties
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    place_at_pin $buffer $bterm
    incr added
  }
}

foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach driver $drivers {
    if {[string match "TIE*" [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr ties
    }
  }
  odb::dbNet_destroy $net
}

# Chain list and summary. A join is a scan net between cells of two different fences.
set joins 0
set lines [list "# Scan chains of $level, written by flow/scan.tcl: index of scan_in and scan_out, clock, length, first and last flop"]
foreach chain $chains {
  lassign $chain port clock members
  set length 0
  set previous ""
  set fence ""
  set places [dict create]
  foreach flop $members {
    set group [$flop getGroup]
    set here [expr {$group eq "NULL" ? "" : [$group getName]}]
    dict incr places [expr {$here eq "" ? "unfenced" : $here}]
    if {$previous ne "" && $here ne "" && $fence ne "" && $here ne $fence} { incr joins }
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$flop getBBox]
      set length [expr {$length + abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    }
    if {$here ne ""} { set fence $here }
    set previous $flop
  }
  lappend lines [format "%d %s %d %s %s" $port $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts [format "scan chain %2d on %-8s %5d flops, %6.0f um between flops (%s)" $port $clock [llength $members] \
    [expr {double($length) / $dbu}] [join [lmap {place count} $places {expr {"$count $place"}}] ", "]]
}
set file [open $build/scan_chains.txt w]
puts $file [join $lines \n]
close $file
puts "scan: [llength $chains] chains, $pairs synchronizers kept in order ($moved second stages moved),\
  $joins joins between fences, $ties tie cells removed, $added port buffers added,\
  $pulled flops moved to a chain's end"
