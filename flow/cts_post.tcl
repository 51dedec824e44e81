# Constraints and repair after the tree

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(UTR_SDC)
set_propagated_clock [all_clocks]

# Hold the spare flops now that the tree is built; the builder stops on a held flop
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "spare_c*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Repair setup and hold on the placed tree. A third of the transition limit is kept in hand
# from here on, so that the ECO's limit of 0.8 ns holds on the base layout.
set ::env(SLEW_MARGIN) 35
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "CTS: timing after the tree and repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
source [file join [file dirname [info script]] clock_skew.tcl]
