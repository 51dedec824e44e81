# Transitions of the slowest pins under one source of parasitics

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(FLOW_DEF)] } {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOW_DEF)
} else {
  read_db $::env(FLOW_DB)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics from a SPEF file, or from the router's own extraction as its repair after routing
# reads them
if { [info exists ::env(FLOW_SPEF)] } {
  read_spef $::env(FLOW_SPEF)
  puts "SLEWS: parasitics from [file tail $::env(FLOW_SPEF)]"
} else {
  extract_parasitics -ext_model_file $::env(FLOW_RULES) -for_timing {*}$::env(FLOW_EXTRACT_ARGS)
  puts "SLEWS: parasitics from the router's extraction $::env(FLOW_EXTRACT_ARGS)"
}

# List every pin slower than the floor, with its net's total capacitance
set out [open $::env(FLOW_OUT) w]
set floor $::env(FLOW_SLEW_FLOOR)
set count 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew < $floor } {
    continue
  }
  puts $out [format "%s\t%.4f" [get_full_name $pin] $slew]
  incr count
}
close $out
puts "SLEWS: $count pins at or over $floor ns"
