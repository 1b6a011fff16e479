# Clock arrival at every register group, sourced once parasitics are estimated

# Late arrival at the slow corner and early arrival at the fast corner, in ps from the level's
# clock pins. With one corner loaded both columns come from it.
set clock_groups [dict create \
  sxb_slice {
    {primary_gated u_primary/g_buffer*}
    {primary u_primary/*}
    {shadow_gated u_shadow/g_buffer*}
    {shadow u_shadow/*}
    {delay_line {shadow_* primary_word_delayed*}}
    {comparator {u_compare* cmp_*}}
    {ring_node {u_ring_node* ring_out_*}}
    {other *}
  } \
  sxb_safety {
    {injector u_injector*}
    {log u_log*}
    {collector u_collector*}
    {ring_node {u_ring_node* ring_out_*}}
    {core *}
  }]

proc clock_group_of {name master groups} {
  if {[string match "fakeram*" $master]} { return sram }
  if {[string match "ICG*" $master]} { return clock_gates }
  foreach entry $groups {
    foreach pattern [lindex $entry 1] {
      if {[string match $pattern $name]} { return [lindex $entry 0] }
    }
  }
  return other
}

# Reference registers of the port delays, as the timer holds them now
proc port_delay_references {} {
  set file $::build/clock_report_references.sdc
  write_sdc -no_timestamp $file
  set stream [open $file]
  set references [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> clock pin]} {
      if {[lsearch -exact [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}] $pin] < 0} {
        dict lappend references $clock $pin
      }
    }
  }
  close $stream
  file delete $file
  return $references
}

proc report_clock_groups {level} {
  set groups [expr {[dict exists $::clock_groups $level] ? [dict get $::clock_groups $level] : {}}]
  set references [port_delay_references]
  puts "clock arrival by group (ps): late at [lindex $::corners 0], early at [lindex $::corners end]"
  puts [format "%-9s %-13s %6s %7s %7s %7s %7s %7s %7s %6s" clock group pins \
    late_min late_avg late_max early_min early_avg early_max slew]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set rows [dict create]
    set sinks [concat [all_registers -clock $clock_name -clock_pins] \
      [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_icg*] -filter "name == CLK"]]
    foreach pin $sinks {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} continue
      set inst [get_cells -of_objects $pin]
      set group [clock_group_of [get_full_name $inst] [get_property [get_lib_cells -of_objects $inst] name] $groups]
      if {$group eq "clock_gates"} {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock_name] < 0} continue
      }
      dict lappend rows $group [list $late $early [get_property $pin slew_max_rise]]
    }
    set all {}
    foreach group [lsort [dict keys $rows]] {
      set values [dict get $rows $group]
      set late [lmap value $values {lindex $value 0}]
      set early [lmap value $values {lindex $value 1}]
      set slew [lmap value $values {lindex $value 2}]
      if {$group ne "clock_gates"} { set all [concat $all $values] }
      puts [format "%-9s %-13s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f" $clock_name $group \
        [llength $values] [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
        [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::max {*}$slew]]
    }
    if {![llength $all]} continue
    set late [lmap value $all {lindex $value 0}]
    set early [lmap value $all {lindex $value 1}]
    puts [format "%-9s insertion %.1f ps late, register spread %.1f ps late and %.1f ps early" $clock_name \
      [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
      [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]

    # Port delay reference against the registers' mean, SRAMs and clock gates left out as the SDC
    # leaves them
    set registers {}
    dict for {group values} $rows {
      if {$group ni {clock_gates sram}} { set registers [concat $registers $values] }
    }
    set late_mean [expr {[tcl::mathop::+ {*}[lmap value $registers {lindex $value 0}]] / [llength $registers]}]
    set early_mean [expr {[tcl::mathop::+ {*}[lmap value $registers {lindex $value 1}]] / [llength $registers]}]
    if {![dict exists $references $clock_name]} {
      puts [format "%-9s register mean %.1f ps late, %.1f ps early, port delays without a reference register" \
        $clock_name $late_mean $early_mean]
      continue
    }
    foreach name [dict get $references $clock_name] {
      set pin [get_pins $name]
      set reference_late [get_property $pin arrival_max_rise]
      set reference_early [get_property $pin arrival_min_rise]
      puts [format "%-9s register mean %.1f ps late, %.1f ps early; reference %s %.1f and %.1f ps (%+.1f, %+.1f)" \
        $clock_name $late_mean $early_mean $name $reference_late $reference_early \
        [expr {$reference_late - $late_mean}] [expr {$reference_early - $early_mean}]]
    }
  }

  # Buffers and cells
  set counts [dict create clock_buffers 0 hold_buffers 0 cells 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict incr counts cells
    set name [lindex [split [$inst getName] /] end]
    if {[regexp {^(clkbuf|clkload|clk_|ring_clk_|clock_)} $name]} { dict incr counts clock_buffers }
    if {[regexp {^hold} $name]} { dict incr counts hold_buffers }
  }
  puts "cells [dict get $counts cells], clock tree cells [dict get $counts clock_buffers], hold buffers [dict get $counts hold_buffers]"
}

report_clock_groups $level
