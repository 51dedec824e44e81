# Clock tree by level and by gate

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(FLOW_SPEF)] } {
  read_spef $::env(FLOW_SPEF)
} else {
  source $::env(FLOW_RC)
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] clock_skew.tcl]

# Walk each clock from its port, one line per tree cell and per sink
set out [open $::env(FLOW_OUT) w]
puts $out "clock\tlevel\tkind\tinstance\tmaster\tgate\tparent\tfanout\tx_um\ty_um\tarrival_ns\twire_um"
set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set port [$block findBTerm $clock]
  if { $port eq "NULL" } {
    continue
  }
  set queue [list [list [$port getNet] 0 "-" "-"]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net level gate parent
    set loads [lsearch -all -inline -not [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : "" } }] ""]
    foreach term $loads {
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      lassign [$inst getLocation] x y
      set x [expr { $x / 1000.0 }]
      set y [expr { $y / 1000.0 }]
      set output ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] && [$candidate getNet] ne "NULL" } {
          set output $candidate
        }
      }
      set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/[[$term getMTerm] getName]"]
      set arrival ""
      if { $pin ne "" } {
        set arrival [rising_arrival $pin $clock [$scene name]]
      }
      set cell [$master getName]
      if { [$master isBlock] } {
        set kind macro
      } elseif { [string match "*lgcp*" $cell] } {
        set kind gate
      } elseif { $output ne "" && ([string match "*buf*" $cell] || [string match "*inv*" $cell]) } {
        set kind buffer
      } else {
        set kind sink
      }
      set fanout 0
      set wire_um ""
      if { $kind eq "gate" || $kind eq "buffer" } {
        set wire [[$output getNet] getWire]
        set wire_um [expr { $wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0 }]
        set fanout [llength [lsearch -all -inline -not [lmap t [[$output getNet] getITerms] { expr { [$t isInputSignal] ? $t : "" } }] ""]]
        set next_gate [expr { $kind eq "gate" ? $name : $gate }]
        lappend queue [list [$output getNet] [expr { $level + 1 }] $next_gate $name]
      }
      puts $out [join [list $clock $level $kind $name $cell $gate $parent $fanout $x $y $arrival $wire_um] \t]
    }
  }
}
close $out
puts "CLOCKS: tree written to [file tail $::env(FLOW_OUT)]"
