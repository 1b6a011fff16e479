# Power grid stage
source flow/common.tcl

read_db $build/floorplan.odb
read_sdc constraints/$level.func.sdc

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {$level eq "sxb_top"} {
  source flow/sxb_top/pdn.tcl
} else {
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Partition grid: M1 and M2 rails, M5 and M6 straps at 5.4 um. The M6 straps are the
  # partition's supply pins, which the top meets from M8.
  # The safety partition takes its M5 straps at 2.7 um. Its channels between the SRAM halos are
  # 9 um wide, so at 5.4 um each held a single pair, and the BUFx16f SRAM clock buffers at the
  # channel edges fed their 18 nm rails from 3.4 um away (1.18% drop in safety route 5).
  set m5_pitch [dict get {sxb_slice 5.4 sxb_safety 2.7} $level]
  set m5_offset 0.3

  # The slice's M5 pitch is shortened so that a whole number of pitches spans its core and the
  # last pair stands as close to the east edge as the first does to the west. At 5.4 um the last
  # pair stood 3.8 um inside the east edge, and the output buffers stacked there fed their rails
  # from that side alone (0.535% VSS drop at output651 in slice route 5).
  if {$level eq "sxb_slice"} {
    set core [[ord::get_db_block] getCoreArea]
    set core_width [expr {double([$core dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set pair_width [expr {2 * 0.12 + 0.072}]
    set span [expr {$core_width - 2 * $m5_offset - $pair_width}]
    set m5_pitch [expr {floor(1000.0 * $span / ceil($span / $m5_pitch)) / 1000.0}]
    puts [format "M5 straps every %.3f um over a %.3f um core" $m5_pitch $core_width]
  }

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Macro grids of the level
  if {[file exists flow/$level/pdn.tcl]} {
    source flow/$level/pdn.tcl
  }
}

pdngen

# Signal wires stay off M5 over the SRAMs, where the SRAM grids' 0.408 um pairs leave gaps of
# 0.192 um. The global router counted a track in each gap, and the detailed router dropped vias
# from M6 into them beside the wide straps (route markers over u_log.u_buffer1_low in safety
# routes 4 and 5). Over an SRAM, signals cross east and west on M6 only.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {$level eq "sxb_top" || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Every supply net connected from its pins to every supply pin of a cell or macro. VDDS has no
# pin until its bump is placed, so its shapes are only checked to be connected.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]]} {
    check_power_grid -net [$net getName]
  } else {
    check_power_grid -net [$net getName] -dont_require_terminals
  }
}

write_db $build/pdn.odb
