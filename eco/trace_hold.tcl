# Hold path into one pin

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Read the stepping's constraints with the built tree and the revision's fast parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Report the path with each stage's load and slew
report_checks -path_delay min -to [get_pins $::env(TRACE_PIN)] -format full -fields {slew cap fanout} -digits 4
