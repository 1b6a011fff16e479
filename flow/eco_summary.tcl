# Slack and electrical summary of the ECO stage, before repair and after its route
proc timing_summary {label} {
  puts "$label: slew misses [sta::max_slew_violation_count], capacitance misses\
    [sta::max_capacitance_violation_count]"
  report_tns -max -digits 1
  report_tns -min -digits 1
  foreach name $::corners {
    puts "$label, setup and hold at $name"
    set scene [expr {[llength $::corners] > 1 ? [list -scenes $name] : {}}]
    report_checks -path_delay max {*}$scene -format slack_only -digits 1
    report_checks -path_delay min {*}$scene -format slack_only -digits 1
  }
}
