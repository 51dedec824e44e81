# Parasitics of each corner

read_db $::env(FLOW_DB)

# Extract once for each corner's rules (max for slow, nominal for typical, min for fast)
foreach { corner rules } $::env(FLOW_EXTRACTION) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef [file join $::env(FLOW_VIEWS) utr_$corner.spef]
  puts "VIEWS: utr_$corner.spef from [file tail $rules]"
}
