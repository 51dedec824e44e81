# Scan chain tracer

foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
set layout $::env(SCAN_LAYOUT)
if { [string match *.def $layout] } {
  read_def $layout
} else {
  read_verilog $layout
  link_design utr
}
set block [ord::get_db_block]
puts "CHAINS: [llength [$block getInsts]] instances in [file tail $layout]"

# Write the netlist that the simulation reads
if { [info exists ::env(SCAN_NETLIST)] } {
  write_verilog $::env(SCAN_NETLIST)
  puts "CHAINS: wrote $::env(SCAN_NETLIST)"
}

proc is_scan_flop { master } {
  foreach pin {CLK Q SCD SCE} {
    if { [$master findMTerm $pin] eq "NULL" } {
      return 0
    }
  }
  return 1
}

# A buffer, delay cell or inverter has one signal input and one signal output
proc through_pin { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    }
  }
  if { [llength $inputs] == 1 && [llength $outputs] == 1 && ![is_scan_flop [$inst getMaster]] } {
    return [lindex $outputs 0]
  }
  return NULL
}

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches;
# each result is a flop or port, and the number of inverters passed on the way
proc reached { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$inst getMaster]] } {
        lappend found [list flop $inst $inversions]
        continue
      }
      set output [through_pin $inst]
      if { $output ne "NULL" } {
        set invert [string match *inv* [[$inst getMaster] getName]]
        lappend queue [list [$output getNet] [expr { $inversions + $invert }]]
      }
    }
  }
  return $found
}

# Walk each chain from scan_in[n] to scan_out[n]
set index 0
while { [set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL" } {
  set scan_out "scan_out\[$index\]"
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set problem ""
  set visited [dict create]
  while { $problem eq "" } {
    set links [reached $net]
    set flops [lsearch -exact -all -inline -index 0 $links flop]
    set ports [lsearch -exact -all -inline -index 0 $links port]
    if { [llength $flops] > 1 } {
      set problem "branches after $length flops"
    } elseif { [llength $flops] == 1 } {
      lassign [lindex $flops 0] kind inst invert
      if { [dict exists $visited [$inst getName]] } {
        set problem "loops back to [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      incr inversions $invert
      if { $first eq "" } {
        set first [$inst getName]
      }
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
    } elseif { [lsearch -exact -index 1 $ports $scan_out] >= 0 } {
      set invert [lindex [lsearch -exact -inline -index 1 $ports $scan_out] 2]
      incr inversions $invert
      break
    } else {
      set problem "ends after $length flops without reaching $scan_out"
    }
  }
  if { $problem eq "" } {
    puts "CHAIN $index $length $inversions $first $last"
  } else {
    puts "BROKEN $index $length $problem"
  }
  incr index
}
puts "CHAINS: $index scan inputs"
