# Partition timing view of one corner

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Time the built tree in the functional mode, from constraints without driving cells, so
# that no arc carries the delay of a port's driver
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
write_timing_model -library_name utr_$::env(FLOW_CORNER) -cell_name utr $::env(FLOW_LIB)
puts "VIEWS: [file tail $::env(FLOW_LIB)] at the $::env(FLOW_CORNER) corner"
