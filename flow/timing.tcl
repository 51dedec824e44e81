# Placement timing at the slow corner

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
estimate_parasitics -placement

puts "TIMING: [file tail $::env(FLOW_DB)], slow corner, parasitics estimated from placement"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Read an endpoint report back as lists of pin and slack
proc endpoint_slacks { args } {
  set file [file join $::env(FLOW_REPORTS) endpoints.tmp]
  report_checks -path_delay max -endpoint_path_count 1 -format end -digits 3 {*}$args > $file
  set stream [open $file]
  set slacks {}
  foreach line [split [read $stream] \n] {
    if { [regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack] } {
      lappend slacks [list $pin $slack]
    }
  }
  close $stream
  file delete $file
  return $slacks
}

# Sum the misses of each clock, and of each unit, the top-level instance of the endpoint
array set unit_tns {}
array set unit_count {}
foreach clock {core_clk sample_clk reg_clk} {
  set worst [lindex [endpoint_slacks -path_group $clock -group_path_count 1] 0 1]
  set tns 0.0
  set failing 0
  foreach entry [endpoint_slacks -path_group $clock -group_path_count 100000 -slack_max 0] {
    lassign $entry pin slack
    set tns [expr { $tns + $slack }]
    incr failing
    set unit [lindex [split $pin ./] 0]
    set unit_tns($unit) [expr { [info exists unit_tns($unit)] ? $unit_tns($unit) + $slack : $slack }]
    incr unit_count($unit)
  }
  puts [format "TIMING: %-10s wns %8.3f ns  tns %10.3f ns  failing endpoints %d" $clock $worst $tns $failing]
}
foreach unit [lsort [array names unit_tns]] {
  puts [format "TIMING: unit %-16s tns %10.3f ns  failing endpoints %d" $unit $unit_tns($unit) $unit_count($unit)]
}

puts "TIMING: worst 10 paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 3
