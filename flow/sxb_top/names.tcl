# Top net names, before the final stage. The top's clock-tree hook names each buffer that it
# inserts and the buffer's output net alike (insert_buffer -buffer_name X -net_name X appends the
# same number to both), so the final netlist declared a wire and an instance of one name, which
# Verilog forbids and Yosys rejects. Each net that shares its name with an instance gets "_net"
# after it. A net that keeps a port's name after the floorplan moved that port to a buffer's
# output gets "_source": written out, it would be the port itself, and the partition pin behind it
# would drive the port beside its buffer (six fault outputs of the safety partition in top route 8,
# whose sign-off found them as loops and fighting drivers). No wire, cell or pin changes.
source flow/common.tcl
read_db $build/$::env(NAMES_SOURCE).odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  set new ${name}_source
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "nets renamed: $renamed"
write_db $build/$::env(NAMES_SOURCE)_names.odb
