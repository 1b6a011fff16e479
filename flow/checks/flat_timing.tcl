# Flat timing of the top with its partitions as netlists, one mode and corner per session (sta)
set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set partitions $::env(PARTITIONS)
set dry [expr {[info exists ::env(DRY)] && $::env(DRY)}]
set out $::env(OUT)
file mkdir $out
set failures 0

proc result {rule ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} { incr failures }
}

proc stop {rule detail} {
  result $rule 0 $detail
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Inputs: every netlist, and every SPEF unless this is a dry run
foreach level [concat $top $partitions] {
  set netlist($level) $::env(NETLIST_$level)
  if {![file exists $netlist($level)]} { stop input "$netlist($level) missing" }
  set spef($level) [expr {[info exists ::env(SPEF_$level)] ? $::env(SPEF_$level) : ""}]
  if {$spef($level) eq "" && !$dry} { stop input "no parasitics given for $level" }
  if {$spef($level) ne "" && ![file exists $spef($level)]} { stop input "$spef($level) missing" }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$top.$mode.sdc"}]
if {![file exists $sdc]} { stop input "$sdc missing" }
puts "Constraints: $sdc"
if {$dry} {
  puts "Dry run: [join [lmap level [concat $top $partitions] {set netlist($level)}] {, }] without parasitics, ideal clocks"
}

# Limits and macro views from the sign-off configurations
foreach level [concat $top $partitions] {
  if {[catch {exec python3 flow/checks/level_config.py signoff/$level.toml $mode $corner} text]} {
    stop config "signoff/$level.toml: $text"
  }
  set config($level) $text
  if {$level in $partitions && (![llength [dict get $text ports]] || ![llength [dict get $text clocks]])} {
    stop config "signoff/$level.toml gives no port budget or clock for $mode"
  }
}

# Standard cells of the corner. A clock gate whose ENA or SE is held at 1 passes no rising edge
# in OpenSTA, which leaves every register behind it untimed in shift. The run-time copy of the
# sequential Liberty drops the condition on that arc.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  set source [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set text [read $source]
  close $source
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy [open $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}.lib w]
  puts -nonewline $copy $text
  close $copy
  read_liberty $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}.lib
  file delete $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}.lib
}

# Macros of every level. The top's configuration also lists the partitions' timing views, which
# must stay unread: with them loaded the partitions link as Liberty cells and nothing inside them
# is timed.
set typical_only {}
foreach level [concat $top $partitions] {
  foreach macro [dict get $config($level) macros] {
    lassign $macro name lib only_typical
    if {[info exists macro_lib($name)] || $name in [concat $top $partitions]} continue
    if {![file exists $lib]} { stop input "$lib missing" }
    set macro_lib($name) $lib
    read_liberty $lib
    if {$only_typical} { lappend typical_only $name }
  }
}

# Netlists, the top last so that it links the partitions as modules
foreach level [concat $partitions $top] {
  read_verilog $netlist($level)
}
link_design $top
set instances {}
set leaves {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $partitions} continue
  lappend instances [get_full_name $cell]
  if {![get_property $cell is_hierarchical]} { lappend leaves [get_full_name $cell] }
}
result link [expr {[llength $instances] > 0 && ![llength $leaves]}] \
  "[llength [get_cells -hierarchical *]] cells, partitions [lsort $instances], [llength $leaves] linked as leaf cells [lsort $leaves]"
if {![llength $instances] || [llength $leaves]} { exit 1 }

# Parasitics: the top's own, then each partition's under every instance of it. Signoff writes
# the divider of a flat layout as a bar, because a slash there is part of a name, but OpenSTA
# finds such names under a Verilog netlist only with the slash as divider. A file with a bar
# is therefore read from a copy whose header names the slash.
proc read_parasitics {file {path ""}} {
  global out
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/"} {
    set copy $out/[file tail [file dirname [file dirname $file]]]_[file tail $file]
    exec sed "0,/^\\*DIVIDER .*/s//*DIVIDER \\//" $file > $copy
    set file $copy
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  if {[info exists copy]} { file delete $copy }
}
if {!$dry} {
  read_parasitics $spef($top)
  foreach instance $instances {
    read_parasitics $spef([get_property [get_cells $instance] ref_name]) $instance
  }
}

# Constraints: the top's SDC of this mode, with the clocks propagated once the tree is built
set ::clock_tree_built [expr {!$dry}]
read_sdc $sdc
if {[llength $typical_only]} {
  # The SRAM views are typical only, so the partition's own 10% derate is applied here as well
  set cells [get_lib_cells [lmap name $typical_only {string cat */ $name}]]
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

proc leaf_pins {hierarchical} {
  set found {}
  set pins [$hierarchical connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] || [$pin is_top_level_port]} { lappend found $pin }
  }
  $pins finish
  return $found
}

# Every driver of a loaded net must carry parasitics. Unloaded nets are not routed.
if {!$dry} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    stop parasitics "annotation report unread"
  }
  set missing {}
  foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq "" && [get_ports -quiet [string trim $name]] ne ""} {
      lappend missing [string trim $name]
      continue
    }
    if {$pin eq ""} { stop parasitics "unannotated driver $name not found in the netlist" }
    set loads 0
    foreach leaf [leaf_pins $pin] { if {[$leaf is_load]} { incr loads } }
    if {$loads} { lappend missing [string trim $name] }
  }
  result parasitics [expr {[llength $missing] == 0 && $partial == 0}] \
    "[llength $missing] loaded nets without parasitics [lrange $missing 0 2], $partial partly annotated, [expr {$count - [llength $missing]}] unloaded"
}

# Whole-design slack
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  result "$check $mode $corner" [expr {$worst >= 0.0}] \
    "WNS [ps $worst] ps, TNS [ps $total] ps, $failing failing endpoints"
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
}

# Tracing: with TRACE_PINS set, the run reports the worst path of each side through each named
# pin, in place of the budget lines. A name that is no pin, or a pin that no timed path crosses,
# fails.
if {[info exists ::env(TRACE_PINS)] && [llength $::env(TRACE_PINS)]} {
  file delete $out/trace.rpt
  foreach name $::env(TRACE_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { stop trace "$name is no pin of the flat design" }
    set sides {}
    foreach side {max min} {
      # The helper runs its body in a scope of its own, so the pin goes in as a value
      with_output_to_variable text [list report_checks -through $pin -path_delay $side \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
      if {[regexp {slack \((MET|VIOLATED)\)} $text]} { lappend sides $side }
      set file [open $out/trace.rpt a]
      puts $file "=== $side through $name\n$text"
      close $file
    }
    if {![llength $sides]} { stop trace "no timed path through $name" }
  }
  result trace 1 "[llength $::env(TRACE_PINS)] pins, paths in $out/trace.rpt"
  puts "flat timing $mode $corner: $failures failures"
  exit [expr {$failures > 0}]
}

# Port budgets. The partition's SDC puts each port's budget against the mean clock arrival at
# its own registers, so the same reference is taken here, per clock. SRAMs are left out of the
# mean, as signoff leaves out every block. An ideal clock has no reference.
# The hand-off SDC sources nothing, so the arrival helpers are read here
if {[info commands ::clock_arrival::latencies] eq ""} { source /opt/signoff/sdc.tcl }
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies [array names macro_lib]] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    foreach instance $instances {
      if {[string first "$instance/" $name] == 0} { dict lappend means "$instance $clock" [lindex [dict values $corners] 0] }
    }
  }
}
proc mean_latency {instance clock} {
  global means
  if {![[sta::find_clock $clock] is_propagated]} { return 0.0 }
  set times [dict get $means "$instance $clock"]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Reference of each clock that enters a partition. A partition that the clock reaches at its pin
# but at none of its registers would otherwise be measured from zero.
foreach instance [lsort $instances] {
  set entering {}
  foreach pin [get_pins $instance/*] {
    foreach leaf [leaf_pins $pin] {
      if {[string first "$instance/" [get_full_name $leaf]] == 0 || ![sta::is_clock $leaf]} continue
      foreach clock [dict keys [::clock_arrival::at_vertex [lindex [$leaf vertices] 0] rise]] {
        if {$clock ni $entering} { lappend entering $clock }
      }
    }
  }
  set found {}
  set lost {}
  foreach clock [lsort $entering] {
    if {[dict exists $means "$instance $clock"]} {
      set mean [expr {[[sta::find_clock $clock] is_propagated] ? "at [ps [mean_latency $instance $clock]] ps" : "ideal"}]
      lappend found "$clock [llength [dict get $means "$instance $clock"]] registers $mean"
    } else {
      lappend lost $clock
    }
  }
  result "reference $instance" [expr {[llength $entering] && ![llength $lost]}] \
    "[join $found {, }][expr {[llength $lost] ? "; no register reached by [join $lost {, }]" : ""}]"
  if {[llength $lost] || ![llength $entering]} { exit 1 }
}

# First entry whose pattern matches the port and that has this direction's budget
proc budget {level port direction} {
  global config
  set base [regsub {\[.*} $port {}]
  foreach entry [dict get $config($level) ports] {
    lassign $entry names input output
    set window [expr {$direction eq "input" ? $input : $output}]
    if {![llength $window]} continue
    foreach name $names {
      if {[string match $name $base]} { return [lmap value $window {expr {$value * 1e-9}}] }
    }
  }
  return {}
}

proc clock_limits {level clock} {
  global config
  foreach entry [dict get $config($level) clocks] {
    lassign $entry names period uncertainty
    foreach name $names {
      if {[string match $name $clock]} { return [list [expr {$period * 1e-9}] {*}[lmap value $uncertainty {expr {$value * 1e-9}}]] }
    }
  }
  return {}
}

# Data paths at a pin: {clock edge side} -> list of {tag arrival required slack}
proc pin_paths {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock *" $tag]} continue
        if {![regexp {^(\d+) \S+ \S+ (\S+) ([v^])} $tag -> index clock clock_edge]} continue
        if {$clock eq "NULL"} continue
        dict lappend found $clock [list $index $clock_edge [$path arrival] [$path required] [$path slack]]
      }
      $paths finish
    }
  }
  return $found
}

sta::find_requireds
set table [open $out/budgets.tsv w]
puts $table "instance\tpin\tdirection\tclock\tcheck\ttop_share_ps\tbudget_ps\tmargin_ps"
foreach instance [lsort $instances] {
  set level [get_property [get_cells $instance] ref_name]
  set worst [dict create]
  set counts [dict create]
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    set inside {}
    set outside {}
    foreach leaf [leaf_pins $pin] {
      if {[string first "$instance/" [get_full_name $leaf]] == 0} { lappend inside $leaf } else { lappend outside $leaf }
    }
    if {[llength [concat $inside $outside]] && [sta::is_clock [lindex [concat $inside $outside] 0]]} continue

    # A pin that the mode's case analysis holds (test_mode and scan_en in func) carries no data
    if {[llength $outside] && [sta::pin_sim_logic_value [lindex $outside 0]] in {0 1}} {
      dict incr counts "$direction constant"
      continue
    }
    set window [budget $level $port $direction]
    if {![llength $window]} {
      dict lappend counts unbudgeted $port
      continue
    }
    lassign $window low high

    # Each side of the boundary is read where it errs on the safe side, so an input's late
    # arrival is taken at the partition's first pins, with the partition's own wire.
    if {$direction eq "input"} {
      set late_pins $inside
      set early_pins $outside
    } else {
      set late_pins $outside
      set early_pins $outside
      set driver_arrival [dict create]
      foreach driver $inside {
        dict for {clock paths} [pin_paths $driver max] {
          foreach path $paths { dict set driver_arrival [lindex $path 0] [lindex $path 2] }
        }
      }
    }
    set checked 0
    foreach side {max min} check_pins [list $late_pins $early_pins] {
      set share_by_clock [dict create]
      foreach leaf $check_pins {
        dict for {clock paths} [pin_paths $leaf $side] {
          set limits [clock_limits $level $clock]
          if {![llength $limits]} continue
          lassign $limits period hold_uncertainty setup_uncertainty
          set reference [mean_latency $instance $clock]
          foreach path $paths {
            lassign $path index clock_edge arrival required slack
            set launch [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
            if {abs($required) > 1e-6} continue
            if {$direction eq "input" && $side eq "max"} {
              set share [expr {$arrival - $launch - $reference}]
              set margin [expr {$high - $share}]
            } elseif {$direction eq "input"} {
              set share [expr {$arrival - $launch - $reference}]
              set margin [expr {$share - $low}]
            } elseif {$side eq "max"} {
              # The driver's arrival on the same tag, plus the slack at the top's first pin
              if {![dict exists $driver_arrival $index]} continue
              set share [expr {$period - $setup_uncertainty + $launch + $reference - ([dict get $driver_arrival $index] + $slack)}]
              set margin [expr {$high - $share}]
            } else {
              set share [expr {$required - $launch - $reference - $hold_uncertainty}]
              set margin [expr {-$low - $share}]
            }
            set key "[expr {$direction eq "input" ? "in" : "out"}] $side"
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
              dict set worst $key [list $margin $share $port $clock [expr {$side eq "max" ? $high : $low}]]
            }
            if {![dict exists $share_by_clock $clock] || $margin < [lindex [dict get $share_by_clock $clock] 0]} {
              dict set share_by_clock $clock [list $margin $share [expr {$side eq "max" ? $high : $low}]]
            }
            set checked 1
          }
        }
      }
      dict for {clock entry} $share_by_clock {
        lassign $entry margin share limit
        puts $table [join [list $instance $port $direction $clock $side [ps $share] [ps $limit] [ps $margin]] \t]
        if {$margin < 0} { dict incr counts "[expr {$direction eq "input" ? "in" : "out"}] $side misses" }
      }
    }
    dict incr counts [expr {$checked ? "$direction timed" : "$direction untimed"}]
  }

  # One line per direction and side
  if {[dict exists $counts unbudgeted]} {
    set ports [dict get $counts unbudgeted]
    result "budget $instance" 0 "[llength $ports] pins without a budget in signoff/$level.toml [lrange $ports 0 3]"
  }
  foreach key {{in max} {in min} {out max} {out min}} {
    lassign $key direction side
    set long [dict get {in input out output} $direction]
    set timed [expr {[dict exists $counts "$long timed"] ? [dict get $counts "$long timed"] : 0}]
    set untimed [expr {[dict exists $counts "$long untimed"] ? [dict get $counts "$long untimed"] : 0}]
    set constant [expr {[dict exists $counts "$long constant"] ? [dict get $counts "$long constant"] : 0}]
    set misses [expr {[dict exists $counts "$key misses"] ? [dict get $counts "$key misses"] : 0}]
    set rule "budget $instance $direction [dict get {max setup min hold} $side]"
    if {![dict exists $worst $key]} {
      result $rule 0 "no timed path through any of the $untimed $long pins"
      continue
    }
    lassign [dict get $worst $key] margin share port clock limit
    set what [expr {$side eq "max" ? "top takes [ps $share] ps of [ps $limit]" : "[ps $share] ps against [ps $limit]"}]
    result $rule [expr {$misses == 0}] \
      "$misses misses, worst $port ($clock): $what, margin [ps $margin] ps; $timed pins timed, $untimed untimed, $constant constant"
  }
}
close $table

puts "flat timing $mode $corner: $failures failures"
exit [expr {$failures > 0}]
