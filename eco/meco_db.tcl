# Database and netlist of the metal-only revision

# Make the same change on the utr_eco database, then give the changed nets the spliced wires
source [file join [file dirname [info script]] meco.tcl]
source $::env(MECO_WIRES)
write_db $::env(MECO_DB)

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
