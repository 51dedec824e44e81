# Partition constraints for the top

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Write the mode's constraints with the port budgets resolved against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
write_sdc $::env(FLOW_OUT)
puts "VIEWS: [file tail $::env(FLOW_OUT)] in the $::env(UTR_MODE) mode"
