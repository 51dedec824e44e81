# Clock insertion delay and skew

# Read a pin's arrival of its clock's rising edge, midway between early and late
proc rising_arrival { pin clock scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2 }]
}

# Report each clock's registers and SRAM pins at each corner; clock gates are left out
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set registers {}
    set macros {}
    foreach pin $pins {
      set cell [$pin instance]
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if { [sta::is_clock $output] } {
          set gate 1
        }
      }
      if { $gate } {
        continue
      }
      set arrival [rising_arrival $pin $clock $corner]
      if { $arrival eq "" } {
        continue
      }
      if { [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock] } {
        lappend macros [list [get_full_name $pin] $arrival]
      } else {
        lappend registers $arrival
      }
    }
    if { [llength $registers] == 0 } {
      puts "CLOCKS: $clock $corner no register reached"
      continue
    }
    set registers [lsort -real $registers]
    set first [lindex $registers 0]
    set last [lindex $registers end]
    set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
    puts [format "CLOCKS: %-10s %-4s %5d registers  insertion %.3f to %.3f ns, mean %.3f  skew %.3f ns" \
      $clock $corner [llength $registers] $first $last $mean [expr { $last - $first }]]
    foreach macro $macros {
      lassign $macro name arrival
      puts [format "CLOCKS: %-10s %-4s SRAM %-40s %.3f ns, %+.3f from the mean" $clock $corner $name $arrival \
        [expr { $arrival - $mean }]]
    }
  }
}
