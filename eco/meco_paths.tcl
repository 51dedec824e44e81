# Slack of the paths through the spares of the metal-only change

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Read the stepping's constraints with the built tree and one corner's parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report the worst path through the output of each used spare
set kind [expr { $::env(FLOW_DELAY) eq "max" ? "setup" : "hold" }]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match "spare_c*" [$inst getName]] } {
    continue
  }
  foreach term [$inst getITerms] {
    if { ![$term isOutputSignal] || [$term getNet] eq "NULL" || [string match "*tie*" [[$inst getMaster] getName]] } {
      continue
    }
    set pin "[$inst getName]/[[$term getMTerm] getName]"
    set path [find_timing_paths -through [get_pins $pin] -path_delay $::env(FLOW_DELAY)]
    if { [llength $path] == 0 } {
      puts "PATHS: $pin no $kind path"
      continue
    }
    puts [format "PATHS: %-26s %-14s %s slack %7.3f ns to %s" $pin [[$inst getMaster] getName] $kind \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
