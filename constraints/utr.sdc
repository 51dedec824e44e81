# utr timing constraints

# Pick the mode
# Sign-off names the mode in UTR_MODE (func or shift). The flow names none and gets the
# functional clocks with scan_en and test_mode left free, so that shift paths are repaired for hold too.
set utr_mode func
set test_pins_held 0
if {[info exists ::env(UTR_MODE)]} {
  set utr_mode $::env(UTR_MODE)
  set test_pins_held 1
}
if {$utr_mode ni {func shift}} {
  error "UTR_MODE is func or shift, not $utr_mode"
}

# Create the clocks
if {$utr_mode eq "shift"} {
  set periods {core_clk 40.0 sample_clk 40.0 reg_clk 40.0}
} else {
  set periods {core_clk 7.512 sample_clk 10.417 reg_clk 20.0}
}
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}

# Add uncertainty, 3% of the period for setup
foreach {clock period} $periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.040 [get_clocks $clock]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test pins
if {$test_pins_held && $utr_mode eq "func"} {
  # Functional mode runs with the scan muxes on D and the clock gates under their own enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode takes every reset through its synchronizer, never through the test bypass.
  set_case_analysis 0 [get_ports test_mode]
}
if {$test_pins_held && $utr_mode eq "shift"} {
  # Scan shift selects SCD on every flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift bypasses the reset synchronizers, so the tester holds the reset pins directly.
  set_case_analysis 1 [get_ports test_mode]
}

# Limit transitions
set_max_transition 1.2 [current_design]

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Measure clock arrivals
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set sample [at_mean_arrival sample_clk]
set register [at_mean_arrival reg_clk]

# Pick the port budgets
if {$utr_mode eq "shift"} {
  lassign {16.0 16.0 16.0 16.0} sample_budget grant_budget demod_budget register_budget
} else {
  lassign {4.2 3.75 3.0 10.0} sample_budget grant_budget demod_budget register_budget
}

# Sample buses
set sample_inputs [get_ports {smp*_valid smp*_i* smp*_q*}]
set_input_delay {*}$sample -max $sample_budget $sample_inputs
set_input_delay {*}$sample -min 0.0 $sample_inputs

# Grant port
set grant_inputs [get_ports {gnt_valid gnt_modem* gnt_channel* gnt_start* gnt_length* gnt_preamble*}]
set_input_delay {*}$core -max $grant_budget $grant_inputs
set_input_delay {*}$core -min 0.0 $grant_inputs
set_output_delay {*}$core -max $grant_budget [get_ports gnt_ready]
set_output_delay {*}$core -min 0.0 [get_ports gnt_ready]

# Demodulator port
set demod_outputs [get_ports {dmd_valid dmd_i* dmd_q* dmd_modem* dmd_channel* dmd_sob dmd_eob dmd_status*}]
set_input_delay {*}$core -max $demod_budget [get_ports dmd_ready]
set_input_delay {*}$core -min 0.0 [get_ports dmd_ready]
set_output_delay {*}$core -max $demod_budget $demod_outputs
set_output_delay {*}$core -min 0.0 $demod_outputs

# Register port
set register_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata* csr_err}]
set_input_delay {*}$register -max $register_budget $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $register_budget $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Scan ports
# Chains 0 to 5 run on core_clk, chain 6 on sample_clk and chain 7 on reg_clk. Each scan port gets
# 40% of its clock's period each way, which is the tester's 16 ns in shift. The ports stay timed in
# func too, because the library's checks on SCD do not depend on SCE.
foreach {arrival chains} [list $core {0 1 2 3 4 5} $sample {6} $register {7}] {
  set budget [expr {0.4 * [dict get $periods [lindex $arrival 1]]}]
  foreach chain $chains {
    set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# Test pins in the flow
if {!$test_pins_held} {
  # scan_en and test_mode change only between test phases, so the flow bounds their spread to
  # every register instead of timing them against one of the three clocks.
  set_max_delay 7.5 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Reset ports
# The resets are asserted asynchronously at the pins, so each gets a bound to its synchronizer
# (and in test mode through the bypass to every reset pin) in place of a port budget.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n sample_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n sample_rst_n reg_rst_n}]

# Sample to core crossings
# Each bound runs from the launching register to the first flop of a two-flop synchronizer. It keeps
# the bits of one Gray count within a sample_clk cycle of each other, and hold has no meaning
# between unrelated clocks.
set launch [get_pins u_intake*.count_gray*/CLK]
set capture [get_pins u_csr.u_count_sync.meta*/D]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Each channel's settled mark rises one count after its count passed 256, so the same bound keeps
# it behind the Gray bit of that count.
set launch [get_pins u_intake*.count_settled*/CLK]
set capture [get_pins u_csr.u_settled_sync.meta*/D]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# The sample reset state is a level from the sample reset synchronizer, so only its delay is bounded.
set launch [get_pins u_sample_reset.stage*/CLK]
set capture [get_pins u_csr.u_sample_reset_sync.meta*/D]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Register to core crossings
# The request level is synchronized, and the held command is copied by the core only after the
# synchronized request is seen, two core_clk cycles after it rose. The bound keeps the command
# settled well before that copy, and hold is not checked between unrelated clocks.
set launch [get_pins u_csr_port.req_level*/CLK]
set capture [get_pins u_csr.u_request_sync.meta*/D]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture
set launch [get_pins {u_csr_port.we_hold*/CLK u_csr_port.addr_hold*/CLK u_csr_port.wdata_hold*/CLK}]
set capture [get_pins {u_csr.command_we*/D u_csr.command_addr*/D u_csr.command_wdata*/D}]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Core to register crossings
# The acknowledge, busy and core reset levels are synchronized. The read data and error are held
# by the core while the acknowledge is high and copied two reg_clk cycles after it rose. The bound
# keeps them settled before that copy, and hold is not checked between unrelated clocks.
set launch [get_pins u_csr.busy_level*/CLK]
set capture [get_pins u_csr_port.u_busy_sync.meta*/D]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# The core raises its reset state one core_clk cycle after any acknowledge that it raised before
# the reset, and the port must see the acknowledge first. Both levels are bounded at 3 ns with
# the clock latencies of both ends, so that the acknowledge reaches its first stage at least
# 4.5 ns less the reg_clk insertion ahead of the reset state on any layout. Scan shift runs no
# register access, so there they keep the bound of the other crossings.
set launch [get_pins {u_csr.ack_level*/CLK u_csr.core_in_reset*/CLK}]
set capture [get_pins {u_csr_port.u_ack_sync.meta*/D u_csr_port.u_core_reset_sync.meta*/D}]
if {$utr_mode eq "shift"} {
  set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
} else {
  set_max_delay 3.0 -from $launch -to $capture
}
set_false_path -hold -from $launch -to $capture
set launch [get_pins {u_csr.rdata_hold*/CLK u_csr.err_hold*/CLK}]
set capture [get_pins {u_csr_port.csr_rdata*/D u_csr_port.csr_err*/D}]
set_max_delay 7.5 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture
