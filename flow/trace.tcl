# Netlist tracing

# The output pin or port that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

# Trace a pin back through buffers, inverters and clock gates to the port that drives it;
# the result is the port's name, or the instance where the trace ended
proc source_port { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return "open"
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return "undriven"
    }
    if { [string match *dbBTerm* $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" || [$inst findITerm GCLK] eq "NULL" } {
      set inputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          lappend inputs $pin
        }
      }
      if { [llength $inputs] != 1 } {
        return [$inst getName]
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return "loop"
}

# A scan flop: a master with D, CLK, Q and the scan pins SCD and SCE
proc is_scan_flop { inst } {
  set master [$inst getMaster]
  foreach pin {D CLK Q SCD SCE} {
    if { [$master findMTerm $pin] eq "NULL" } {
      return 0
    }
  }
  return 1
}

# The input pins of an instance
proc input_pins { inst } {
  set pins {}
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] } {
      lappend pins $pin
    }
  }
  return $pins
}

# A synchronizer's first stage: a flop loaded, through buffers and inverters only, from a
# flop of another clock, from an input port or from a tie cell, as the first stage of a
# reset synchronizer is
proc is_first_stage { inst } {
  set clock [source_port [$inst findITerm CLK]]
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    if { [string match *dbBTerm* $driver] } {
      return 1
    }
    set source [$driver getInst]
    if { [[$source getMaster] findMTerm CLK] ne "NULL" } {
      return [expr { [source_port [$source findITerm CLK]] ne $clock }]
    }
    set inputs [input_pins $source]
    if { [llength $inputs] == 0 } {
      return 1
    }
    if { [llength $inputs] > 1 } {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
