# Parasitics of each corner

# Read the routed database, or the LEFs and the DEF as the sign-off reads the layout, which
# gives each via cut the technology LEF's resistance. The flow's RC settings leave a tenth
# of it in the database.
if { [info exists ::env(FLOW_DEF)] } {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOW_DEF)
} else {
  read_db $::env(FLOW_DB)
}

# Scale every capacitance of a SPEF file: each net's total and each value under *CAP
proc scale_capacitance { from to factor } {
  set input [open $from]
  set output [open $to w]
  set section ""
  while { [gets $input line] >= 0 } {
    if { [string match {\*D_NET *} $line] || ($section eq "*CAP" && [regexp {^\d+\s} $line]) } {
      regsub {\S+$} $line [format %.6g [expr { [lindex [split $line] end] * $factor }]] line
    } elseif { [string index $line 0] eq "*" } {
      set section [lindex [split $line] 0]
    }
    puts $output $line
  }
  close $input
  close $output
}

# Extract once with the kit's nominal rules, and give each corner its share of the capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RULES)
set nominal [file join $::env(FLOW_VIEWS) utr_nominal.spef]
write_spef $nominal
foreach { corner factor } $::env(FLOW_CAPACITANCE) {
  scale_capacitance $nominal [file join $::env(FLOW_VIEWS) utr_$corner.spef] $factor
  puts "VIEWS: utr_$corner.spef, capacitance $factor times nominal"
}
file delete $nominal
