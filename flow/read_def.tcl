# Database read back from a DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
write_db $::env(FLOW_DB)
puts "READBACK: [file tail $::env(FLOW_DEF)] read with [llength $::env(FLOW_LEFS)] LEFs into [file tail $::env(FLOW_DB)]"
