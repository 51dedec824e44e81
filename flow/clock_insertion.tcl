# Clock insertion delay and skew of the routed layout

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

# Read the functional constraints with the built tree and the corner's parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

source [file join [file dirname [info script]] clock_skew.tcl]
