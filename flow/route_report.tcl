# Routed timing, clocks and free sites

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DB)

# Read the constraints as the tree left them, in the mode that UTR_MODE names (none in the flow)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
set mode [expr { [info exists ::env(UTR_MODE)] ? $::env(UTR_MODE) : "flow" }]

# Read an endpoint report back as a list of slacks
proc endpoint_slacks { args } {
  with_output_to_variable text [list report_checks -endpoint_path_count 1 -format end -digits 3 {*}$args]
  set slacks {}
  foreach line [split $text \n] {
    if { [regexp {^\S+\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> slack] } {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Report setup and hold of each clock at each corner
foreach corner {slow fast} {
  foreach clock {core_clk sample_clk reg_clk} {
    set setup [endpoint_slacks -path_delay max -corner $corner -path_group $clock -group_path_count 100000]
    set hold [endpoint_slacks -path_delay min -corner $corner -path_group $clock -group_path_count 1]
    set failing {}
    foreach slack $setup {
      if { $slack < 0 } {
        lappend failing $slack
      }
    }
    puts [format "ROUTED: %-5s %-4s %-10s setup wns %7.3f tns %8.3f (%d failing)  hold worst %7.3f ns" $mode $corner \
      $clock [tcl::mathfunc::min {*}$setup] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [lindex $hold 0]]
  }
}

# Report the bounded paths of the test pins, resets and crossings
foreach { name from to } {
  "scan_en"         {scan_en}                                  {}
  "test_mode"       {test_mode}                                {}
  "core reset"      {core_rst_n}                               {}
  "sample reset"    {sample_rst_n}                             {}
  "register reset"  {reg_rst_n}                                {}
  "Gray counts"     {u_intake*.count_gray*/CLK}                {u_csr.u_count_sync.meta*/D}
  "settled marks"   {u_intake*.count_settled*/CLK}             {u_csr.u_settled_sync.meta*/D}
  "request"         {u_csr_port.req_level*/CLK}                {u_csr.u_request_sync.meta*/D}
  "command"         {u_csr_port.wdata_hold*/CLK}               {u_csr.command_wdata*/D}
  "acknowledge"     {u_csr.ack_level*/CLK}                     {u_csr_port.u_ack_sync.meta*/D}
  "read data"       {u_csr.rdata_hold*/CLK}                    {u_csr_port.csr_rdata*/D}
} {
  set points [expr { [string match */* $from] ? [get_pins $from] : [get_ports $from] }]
  set ends [expr { $to eq "" ? {} : [list -to [get_pins $to]] }]
  if { [llength $points] == 0 } {
    continue
  }
  with_output_to_variable text [list report_checks -path_delay max -corner slow -from $points {*}$ends \
    -format full -digits 3]
  set bound [expr { [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay} $text -> value] ? "max_delay $value" : "no max_delay" }]
  set slack [expr { [regexp {(-?[0-9.]+)\s+slack} $text -> value] ? $value : "none" }]
  set count [llength [endpoint_slacks -path_delay max -corner slow -from $points {*}$ends -group_path_count 100000]]
  puts [format "ROUTED: %-5s %-15s %s, worst slack %s ns over %d endpoints" $mode $name $bound $slack $count]
}

# Report the worst slew against the limit of 1.2 ns and the ECO's 0.8 ns
foreach corner {slow fast} {
  with_output_to_variable text [list report_check_types -max_slew -corner $corner -digits 3]
  if { [regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $text -> pin limit slew slack] } {
    puts [format "ROUTED: %-5s %-4s worst slew %.3f ns at %s" $mode $corner $slew $pin]
  }
}

# Report free sites in front of each SRAM's pins and around the delay line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc free_share { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set area 0
  set used 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr { max([$box xMin], $x0) }]
    set right [expr { min([$box xMax], $x1) }]
    if { $right > $left && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      incr area [expr { ($right - $left) * ([$box yMax] - [$box yMin]) }]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match *fill* [$master getName]] } {
      continue
    }
    set box [$inst getBBox]
    set left [expr { max([$box xMin], $x0) }]
    set right [expr { min([$box xMax], $x1) }]
    set bottom [expr { max([$box yMin], $y0) }]
    set top [expr { min([$box yMax], $y1) }]
    if { $right > $left && $top > $bottom } {
      incr used [expr { ($right - $left) * ($top - $bottom) }]
    }
  }
  return [expr { $area ? 100.0 * ($area - $used) / $area : 0.0 }]
}
set depth [expr { round(40.0 * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pins_south [expr { [$inst getOrient] eq "R0" }]
  set y0 [expr { $pins_south ? [$box yMin] - $depth : [$box yMax] }]
  set y1 [expr { $pins_south ? [$box yMin] : [$box yMax] + $depth }]
  puts [format "ROUTED: free sites %.0f%% within 40 um of the pins of %s" \
    [free_share [$box xMin] $y0 [$box xMax] $y1] [$inst getName]]
}
set x0 1e12
set y0 1e12
set x1 0
set y1 0
foreach inst [$block getInsts] {
  if { [string match u_delay_line.* [$inst getName]] } {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}
puts [format "ROUTED: free sites %.0f%% around the delay line, (%.0f %.0f) to (%.0f %.0f) um" \
  [free_share $x0 $y0 $x1 $y1] [expr { $x0 / $dbu }] [expr { $y0 / $dbu }] [expr { $x1 / $dbu }] [expr { $y1 / $dbu }]]

source [file join [file dirname [info script]] clock_skew.tcl]
