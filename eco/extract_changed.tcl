# Extraction of the changed nets of a metal-only ECO

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# List each changed net with its pins; a net that is gone or has a single pin has no tree
set names {}
set skipped 0
set stream [open $::env(ECO_CHANGED_NETS)]
set pins [open $::env(ECO_PINS) w]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
    continue
  }
  set name [lindex $words 0]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "EXTRACT: $name is not in the layout"
    incr skipped
    continue
  }
  set terms {}
  foreach term [$net getITerms] {
    lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend terms [$term getName]
  }
  if { [llength $terms] < 2 } {
    puts "EXTRACT: $name has [llength $terms] pin, so no tree"
    incr skipped
    continue
  }
  lappend names $name
  puts $pins "$name [join $terms]"
}
close $stream
close $pins
if { [llength $names] == 0 } {
  puts "EXTRACT: FAIL no changed nets to extract in $::env(ECO_CHANGED_NETS)"
  exit 1
}

# Extract the whole block as the parasitics views do, and write the changed nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef -nets $names $::env(ECO_SPEF)
puts "EXTRACT: [llength $names] changed nets written to $::env(ECO_SPEF), $skipped without a tree"
