# Scan chains and tie cells by place

source [file join [file dirname [info script]] trace.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place roughly, so that chains and tie groups can follow the cells' places
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Sort the scan flops by the clock port that reaches them
array set flops {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] } {
    lappend flops([source_port [$inst findITerm CLK]]) $inst
  }
}
foreach clock [lsort [array names flops]] {
  puts "SCAN: [llength $flops($clock)] flops on $clock"
}
if { [lsort [array names flops]] ne {core_clk reg_clk sample_clk} } {
  utl::error FLW 921 "Scan flops on unexpected clocks: [lsort [array names flops]]"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order a chain up the west half of its flops and back down the east half, in bands of
# 20 um that alternate in direction, so that it starts and ends near the south edge
proc order_chain { insts } {
  set band [expr { 20 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set xs [lsort -integer [lmap inst $insts { lindex [centre $inst] 0 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    if { $x < $middle } {
      lappend west [list $row $key $inst]
    } else {
      lappend east [list [expr { -$row }] [expr { -$key }] $inst]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Split the core clock's flops into six stripes from west to east
set core [lsort -integer -index 0 [lmap inst $flops(core_clk) { list [lindex [centre $inst] 0] $inst }]]
set count [llength $core]
set chains {}
for { set i 0 } { $i < 6 } { incr i } {
  set first [expr { $i * $count / 6 }]
  set last [expr { ($i + 1) * $count / 6 - 1 }]
  lappend chains [list core_clk [lmap entry [lrange $core $first $last] { lindex $entry 1 }]]
}
lappend chains [list sample_clk $flops(sample_clk)] [list reg_clk $flops(reg_clk)]

proc q_net { inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
    $pin connect $net
  }
  return $net
}

# Tell a flop whose reset pin is held by a tie cell, so that it has no value after reset
proc lacks_reset { inst } {
  set net [[$inst findITerm RESET_B] getNet]
  if { $net eq "NULL" } {
    return 1
  }
  set driver [net_driver $net]
  if { $driver eq "NULL" || [string match *dbBTerm* $driver] } {
    return 0
  }
  return [expr { [llength [input_pins [$driver getInst]]] == 0 }]
}

# Tell a flop that loads SRAM read data or a flop without reset within a few gates, because
# either is unknown after reset until the flop is loaded again
proc loads_unknown { inst } {
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for { set depth 0 } { $depth < 6 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set driver [net_driver $net]
      if { $driver eq "NULL" || [string match *dbBTerm* $driver] } {
        continue
      }
      set source [$driver getInst]
      if { [[$source getMaster] isBlock] } {
        return 1
      }
      if { [[$source getMaster] findMTerm CLK] ne "NULL" } {
        if { [is_scan_flop $source] && [lacks_reset $source] } {
          return 1
        }
        continue
      }
      foreach pin [input_pins $source] {
        lappend next [$pin getNet]
      }
    }
    set nets $next
  }
  return 0
}

# End no chain on a synchronizer's first stage, nor on a flop that drives a port. Keep chain
# ends on flops with a known value after reset, so that every scan output is known then.
proc can_end { inst } {
  set net [[$inst findITerm Q] getNet]
  if { [lacks_reset $inst] || [loads_unknown $inst] } {
    return 0
  }
  return [expr { ![is_first_stage $inst] && ($net eq "NULL" || [llength [$net getBTerms]] == 0) }]
}

# Keep first stages off the two links at each end of a chain. A first stage next to a scan
# port, or driving the last flop of the chain, fails the crossing check in shift, so the
# first two flops that may end a chain are brought to its head and the last two to its tail.
proc clear_ends { order } {
  set head {}
  foreach inst $order {
    if { [can_end $inst] } {
      lappend head $inst
      if { [llength $head] == 2 } {
        break
      }
    }
  }
  set tail {}
  foreach inst [lreverse $order] {
    if { [can_end $inst] && $inst ni $head } {
      set tail [linsert $tail 0 $inst]
      if { [llength $tail] == 2 } {
        break
      }
    }
  }
  if { [llength $head] < 2 || [llength $tail] < 2 } {
    return {}
  }
  set middle {}
  foreach inst $order {
    if { $inst ni $head && $inst ni $tail } {
      lappend middle $inst
    }
  }
  return [concat $head $middle $tail]
}

# Stitch each chain from scan_in[n] to scan_out[n]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock insts
  set order [clear_ends [order_chain $insts]]
  if { [llength $order] == 0 } {
    utl::error FLW 922 "Chain $index on $clock has too few flops that may end it."
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  $scan_out disconnect
  $scan_out connect $net

  set message [format "chain %d %-10s %5d flops from %s to %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "SCAN: $message"
  puts $report $message
  incr index
}
close $report

source [file join [file dirname [info script]] ties.tcl]

# Place the spare clusters at global level, because the flow sources this hook inside a
# procedure and the placement's procedures share its variables. A layout may place them once
# placement repair has run instead (UTR_SPARES_AFTER_PLACE).
if { ![info exists ::env(UTR_SPARES_AFTER_PLACE)] } {
  uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
}
