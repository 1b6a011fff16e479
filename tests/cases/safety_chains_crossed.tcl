# Bad input for the scan shift simulation: the 10th flop of chain 0 and the 20th of chain 1
# swap their scan inputs, so each chain ends on the other's tail
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Scan flops that a net reaches through buffers, by their SI pins. Repair puts buffers on the
# port's net and on the hops between flops from the global route stage on.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Flop at a position of a chain, counted from its scan_in port
proc chain_flop {block index position} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  for {set step 1} {$step <= $position} {incr step} {
    set flops [scan_loads $net]
    if {[llength $flops] != 1} {
      error "chain $index reaches [llength $flops] scan flops at position $step"
    }
    set flop [lindex $flops 0]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set a [[chain_flop $block 0 10] findITerm SI]
set b [[chain_flop $block 1 20] findITerm SI]
set net_a [$a getNet]
set net_b [$b getNet]
$a disconnect
$b disconnect
$a connect $net_b
$b connect $net_a
puts "crossed [[$a getInst] getName] and [[$b getInst] getName]"
write_db $::env(BAD_DB)
