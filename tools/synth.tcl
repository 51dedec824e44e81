# Synthesis of utr with gatesyn

proc env_list { name } {
  return [string trim [expr { [info exists ::env($name)] ? $::env($name) : "" }]]
}

set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports
set_thread_count $::env(NUM_CORES)

# Read the slow corner, standard cells first and the SRAMs last
read_liberty -dont_use [env_list SYNTH_DONT_USE] {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Share no tie cell here, because the floorplan groups tie loads by place
set_tie_cells -per_port -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
set_port_buffer -none

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_flatten_separator .

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)

# Keep the clock gates that the RTL places, those held open included
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if { [llength $gates] } {
  set_dont_touch $gates
}
puts "SYNTH: [llength $gates] clock gates from the RTL kept"

# Estimate wires as the stock flow lays them, with a placer that does not weigh timing,
# so that long chains of single bits are rebuilt as trees here
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Time late paths 15% slow, against 5% in layout, so that placement's longer wires
# still find a tree where synthesis would otherwise leave a chain of single bits
set_timing_derate -late 1.15 -cell_delay
set_timing_derate -late 1.15 -net_delay

# Write the inner stages beside the netlist, which guide the equivalence check
synthesize -stages [file join [file dirname $netlist] stages]

write_netlist -noattr $netlist.tmp
file rename -force $netlist.tmp $netlist
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 10 > $reports/checks.rpt
report_results > $reports/results.rpt
