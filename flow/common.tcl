# Libraries, outline figures and settings shared by every OpenROAD stage

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# Stages that repair hold load the fast corner beside the slow one (CORNERS="SS FF"). The first
# corner is the one that every single-corner step and report uses.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $corner]}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc corner_scope {name} {
  expr {[llength $::corners] > 1 ? [list -corner $name] : {}}
}

source flow/outline.tcl
set top_layer [expr {$level eq "sxb_top" ? "M7" : "M6"}]

# Standard cells, RVT first
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach lib_corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}[corner_scope $lib_corner] \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}[corner_scope $lib_corner] $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
}

# Macros of this level: LEF and the Liberty of this corner. The SRAM models have one view.
set sensor_corner [dict get {SS ss TT tt FF ff} $corner]
set macro_views [dict create]
switch $level {
  sxb_safety {
    foreach ram {fakeram7_64x28 fakeram_256x64} {
      dict set macro_views $ram [list $platform/lef/$ram.lef $lib_dir/$ram.lib]
    }
  }
  sxb_top {
    dict set macro_views vt_monitor [list views/vt_monitor.lef views/vt_monitor_${sensor_corner}.lib]
    foreach partition {sxb_slice sxb_safety} {
      dict set macro_views $partition [list build/$partition/abstract/$partition.lef \
        build/$partition/abstract/${partition}_$corner.lib]
    }
  }
}
# A view named for the first corner is named alike for the others (SS and ss in the name).
dict for {macro views} $macro_views {
  foreach lib_corner $corners {
    set view [string map [list _$corner. _$lib_corner. _[string tolower $corner]. _[string tolower $lib_corner].] \
      [lindex $views 1]]
    read_liberty {*}[corner_scope $lib_corner] $view
  }
}

# Wire RC of the routing layers for the parasitic estimates (kohm/um, fF/um), fitted per level by
# make layer-rc to signoff's extraction of its routed database. The resistance carries the vias of the detailed router's
# track changes, which the global route does not have: a long M4 run in the slice changes track
# through M3 every few um, so its 18 ohm/um of wire reads 27 ohm/um with the vias. The capacitance
# is mostly coupling and follows each level's routing density. Via resistance stays the
# platform's, which matches the extraction.
set layer_rc [dict get {
  sxb_slice  {M2 {0.0455 0.234} M3 {0.0441 0.167} M4 {0.0274 0.232} M5 {0.0183 0.140} M6 {0.0144 0.264}}
  sxb_safety {M2 {0.0376 0.165} M3 {0.0421 0.185} M4 {0.0206 0.192} M5 {0.0222 0.196} M6 {0.0134 0.214}}
  sxb_top    {M2 {0.0319 0.168} M3 {0.0325 0.140} M4 {0.0216 0.203} M5 {0.0207 0.172} M6 {0.0134 0.186}
              M7 {0.0133 0.192}}
} $level]
proc set_layer_parasitics {} {
  source $::platform/setRC.tcl
  dict for {layer figures} $::layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $figures 0] -capacitance [lindex $figures 1]
  }
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, the *xp* and *x1p* sizes are
# the platform's congestion list, and clock gates and falling-edge scan flops are placed only on
# purpose. Repair may resize a rising-edge scan flop or change its threshold voltage, since on
# the slice's worst paths at global route an SDFHx1 at RVT took about 96 ps from clock to output
# at SS, where its SLVT twin takes about 60.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*}

# Hold repair with the HB delay cells open. Paths from input ports are left out of it: their
# window is set by the port's budget, and an HB4xp67 that an earlier hold pass placed on
# cmp_syndrome[64] took 145.7 ps at SS there, leaving setup at -42.3 ps once routed (safety
# route 8). Those paths are repaired with plain buffers by the passes that follow.
proc repair_hold_with_delay_cells {args} {
  set inputs [all_inputs -no_clocks]
  set_false_path -hold -from $inputs
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold {*}$args
  set_dont_use $::dont_use
  unset_path_exceptions -hold -from $inputs
}

# A new buffer or inverter whose grouped neighbours all lie in one fence joins that fence, so that
# the copies keep their spacing. Chains of new buffers are followed by repeating the pass.
proc join_fences {block} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set groups {}
      set port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getBTerms]]} { set port 1 }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} { dict set groups [$group getName] $group }
        }
      }
      if {$port || [dict size $groups] != 1} continue
      [lindex [dict values $groups] 0] addInst $inst
      incr joined
      set changed 1
    }
  }
  return $joined
}
