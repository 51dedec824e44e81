# Extraction rules with scaled capacitance

# Write a copy of the kit's rules with every coupling and fringe capacitance times a factor,
# the resistance tables left as they are. The kit's rules are nominal only, and the sign-off
# takes the slow corner's capacitance as 1.12 times nominal.
proc scale_rules { from to factor } {
  set input [open $from]
  set output [open $to w]
  set kind ""
  set rows 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^Metal\s+\d+\s+(\S+)} $line -> kind] } {
    } elseif { $kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]] } {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr { $coupling * $factor }] [expr { $fringe * $factor }] $resistance]
      incr rows
    }
    puts $output $line
  }
  close $input
  close $output
  return $rows
}
