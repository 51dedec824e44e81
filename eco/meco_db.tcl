# Database and netlist of the metal-only revision

# Make the same change on the utr_eco database, then give the changed nets the spliced wires
source [file join [file dirname [info script]] meco.tcl]
source $::env(MECO_WIRES)
write_db $::env(MECO_DB)

# Check the changed nets in the final layout, old and new wires together
set antenna_nets 0
set present {}
foreach name $names {
  if { [$block findNet $name] eq "NULL" } {
    continue
  }
  lappend present $name
  if { [check_antennas -net $name] > 0 } {
    incr antenna_nets
    puts "MECO: antenna violation on $name"
  }
}
set report [file rootname $::env(MECO_DB)]_drc.rpt
file delete -force $report
drt::check_drc -output_file $report
set stream [open $report]
set total 0
set touching 0
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*violation type:} $line] } {
    incr total
  } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    foreach source $sources {
      if { [string match "net:*" $source] && [string range $source 4 end] in $present } {
        incr touching
        puts "MECO: violation on [string range $source 4 end]: [string trim $line]"
        break
      }
    }
  }
}
close $stream
puts "MECO: final layout has $total router violations, $touching on the [llength $present] changed nets,\
  and $antenna_nets changed nets with antenna violations"
if { $touching + $antenna_nets > 0 } {
  utl::error FLW 955 "The changed nets of the final layout have router or antenna violations."
}

# Leave the fill cells out of the netlist, as the flow's final report does
set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [string match "CORE_SPACER*" [$master getType]] } {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(MECO_NETLIST)
puts "MECO: wrote [file tail $::env(MECO_DB)] and [file tail $::env(MECO_NETLIST)], [llength $fill] fill masters left out"
