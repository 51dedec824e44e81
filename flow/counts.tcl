# Cell counts

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(FLOW_DEF)] } {
  read_def $::env(FLOW_DEF)
  set source $::env(FLOW_DEF)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design utr
  set source $::env(FLOW_NETLIST)
}

# Classify each instance by its pins and its Liberty function
array set count {total 0 macros 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 fill 0 logic 0}
array set area {total 0.0 flops 0.0 buffers 0.0}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set um2 [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      incr outputs
    }
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if { [$master isBlock] } {
    set class macros
  } elseif { [$master findMTerm GCLK] ne "NULL" } {
    set class clock_gates
  } elseif { [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" } {
    set class flops
  } elseif { $inputs == 0 && $outputs == 1 } {
    set class ties
  } elseif { $outputs == 0 } {
    set class fill
  } elseif { $cell ne "" && [get_property $cell is_buffer] } {
    set class buffers
  } elseif { $cell ne "" && [get_property $cell is_inverter] } {
    set class inverters
  } else {
    set class logic
  }
  incr count($class)
  if { $class ni {macros fill} } {
    incr count(total)
    set area(total) [expr { $area(total) + $um2 }]
  }
  if { [info exists area($class)] } {
    set area($class) [expr { $area($class) + $um2 }]
  }
}

puts "COUNTS: [file tail $source]"
puts [format "COUNTS: %-12s %7s %12s" class cells "area um2"]
foreach class {total logic flops clock_gates buffers inverters ties macros} {
  set shown [expr { [info exists area($class)] ? [format %.0f $area($class)] : "" }]
  puts [format "COUNTS: %-12s %7d %12s" $class $count($class) $shown]
}
