# Hold repair on the routed layout

# Repair hold once more on extracted wires. At the fast corner the estimate of the global
# routes read SRAM write data 0.13 ns later than extraction, which left 9 ps of hold there.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
repair_routed_timing -hold_margin 0.08 -extract_args [list -ext_model_file $rules]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
