# Yosys synthesis of one level into ASAP7 cells
yosys -import

set level $::env(LEVEL)
set build build/$level
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set fabric_period 937.5

# Standard cells at the slow corner, RVT first, and the macros, as black boxes
set liberty_args {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_args -liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach {option file} $liberty_args {
  read_liberty -lib $file
}
foreach vt {RVT LVT SLVT} {
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty -lib $lib_dir/fakeram7_64x28.lib
read_liberty -lib $lib_dir/fakeram_256x64.lib
read_liberty -lib views/vt_monitor_ss.lib

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $level]
if {$level eq "sxb_top"} {
  lappend slang_args --blackboxed-module sxb_slice --blackboxed-module sxb_safety
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $level

# The partition instances carry their elaborated parameters, which OpenSTA's netlist reader
# does not take on a black box. They are dropped, since the partitions use their defaults.
if {$level eq "sxb_top"} {
  set cells [tee -q -s result.string dump t:sxb_slice t:sxb_safety]
  foreach name [lsort -unique [regexp -all -inline {parameter \\\S+} $cells]] {
    setparam -unset [string range $name 11 end] t:sxb_slice t:sxb_safety
  }
}

# Hierarchy kept for placement. The slice keeps its two copies apart so that the fences find
# them and no register is shared between them, and each route table group on its own, so that
# the lookup trees join only neighbouring entries. The top keeps each slice's copies of valid,
# destination and credits, which flat synthesis would merge into one register.
switch $level {
  sxb_slice { setattr -mod -set keep_hierarchy 1 {slice_core$*} {slice_route_group$*} }
  sxb_top { setattr -mod -set keep_hierarchy 1 {top_slice_feed$*} }
}

# The top's registered reset copies are equal registers, which synthesis would merge into one
# flop driving every unit across the die. The slices' ring reset register is split into one flop
# per bit before it is kept, since synthesis merges equal bits of one kept register.
if {$level eq "sxb_top"} {
  yosys proc
  foreach copy {top_rst_n agree_rst_n safety_rst_n slice_ring_rst_n safety_ring_rst_n} {
    splitcells sxb_top/w:$copy %ci1 t:\$dff %i
    if {[lindex [tee -q -s result.string select -count sxb_top/w:$copy %ci1 t:\$dff %i] 0] == 0} {
      error "reset copy $copy not found"
    }
    setattr -set keep 1 sxb_top/w:$copy %ci1 t:\$dff %i
  }
}

# Generic synthesis. Adders stay in gates so that ABC maps them for delay.
synth -top $level -flatten -noabc
opt_clean -purge

# Registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# Flops. Every register maps to DFFHQNx1, which swaps pin for pin to the scan flop SDFHx1.
dfflibmap -liberty $flop_liberty \
  -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFLQ* -dont_use DFFASRHQNx1*
opt

# Logic, with LVT and SLVT for the critical paths. SLVT buffers and inverters are kept out,
# since ABC's buffering alone took SLVT past 25% of the slice's cells.
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL} {
  lappend dont_use_args -dont_use $cell
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
set abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
abc -D $fabric_period -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args

# Clean-up, ties and pass-through buffers
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Reports and netlist
tee -o $build/synth_stat.txt stat -liberty $flop_liberty {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build/synth.v
