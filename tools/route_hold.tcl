# Clock tree and hold repair on the routed layout

# Even out the routed trees on extracted wires. Routing moved the branches of the core_clk tree
# by -0.06 to +0.06 ns against the tree's own estimate, which took the skew at the registers
# over its bound. The rounds go by skew alone, since setup has over 0.5 ns in hand.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set clock_rules $rules
set clock_skew 0.08

# A derivative may judge the rounds on the slow corner's capacitance, at which the sign-off reads
# the skew (UTR_CLOCK_REPAIR_SLOW). On nominal rules utr_b's tree read 0.109 ns, and 0.140 ns on
# the slow corner's, because the branches carry different shares of wire.
if { [info exists ::env(UTR_CLOCK_REPAIR_SLOW)] && $::env(UTR_CLOCK_REPAIR_SLOW) } {
  source $::env(UTR_SCALE_RULES)
  set clock_rules [file join $::env(RESULTS_DIR) clock_slow.rules]
  scale_rules $rules $clock_rules $::env(UTR_ROUTED_SLOW_CAPACITANCE)
  set clock_skew $::env(UTR_CLOCK_REPAIR_SKEW)
  puts "ROUTE: clock tree repaired on capacitance times $::env(UTR_ROUTED_SLOW_CAPACITANCE), skew bound $clock_skew ns"
}
# Hold the top three levels of the core_clk tree while the routed tree is evened out. Left free,
# the repair took utr_b's second level from inv_8 to inv_4, which slowed every register by 0.14 ns
# and took the mean insertion over its bound, while the skew that it evened out lies further down.
set top {}
set nets [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
for { set level 0 } { $level < 3 } { incr level } {
  set following {}
  foreach net $nets {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isInputSignal] || ![regexp {buf|inv} [[$inst getMaster] getName]] } {
        continue
      }
      lappend top $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend following [$output getNet]
        }
      }
    }
  }
  set nets $following
}
foreach inst $top {
  $inst setDoNotTouch 1
}
puts "ROUTE: [llength $top] cells of the top three core_clk levels held"
repair_clock_tree -max_skew $clock_skew -no_timing -rounds 6 -more_rounds -extract_args [list -ext_model_file $clock_rules]
foreach inst $top {
  $inst setDoNotTouch 0
}

# Bring the branches outside the skew window back by their leaf drivers (UTR_CLOCK_ECO_SKEW)
if { [info exists ::env(UTR_CLOCK_ECO_SKEW)] } {
  source [file join [file dirname [info script]] clock_skew_eco.tcl]
}

# A derivative may repair slew and setup first on the slow corner's capacitance, which the
# sign-off takes as a multiple of the kit's nominal rules (UTR_ROUTED_SLOW_CAPACITANCE); hold
# is then repaired on the nominal rules as before
if { [info exists ::env(UTR_ROUTED_SLOW_CAPACITANCE)] } {
  source $::env(UTR_SCALE_RULES)
  set slow_rules [file join $::env(RESULTS_DIR) slow.rules]
  set rows [scale_rules $rules $slow_rules $::env(UTR_ROUTED_SLOW_CAPACITANCE)]
  puts "ROUTE: $rows rows of capacitance times $::env(UTR_ROUTED_SLOW_CAPACITANCE) for the slow corner"
  repair_routed_timing -skip_hold -extract_args [list -ext_model_file $slow_rules]
}

# Repair hold once more on extracted wires. At the fast corner the estimate of the global
# routes read SRAM write data 0.13 ns later than extraction, which left 9 ps of hold there.
# The sign-off's fast hold came within 5 ps of this repair's own, so 0.05 ns is kept in hand;
# with 0.08 the repair added 426 buffers once the spare cells had moved the tree.
set hold_margin 0.05
if { [info exists ::env(UTR_ROUTED_HOLD_MARGIN)] } {
  set hold_margin $::env(UTR_ROUTED_HOLD_MARGIN)
}
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
