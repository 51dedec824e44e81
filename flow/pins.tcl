# Pin placement

# Find the outline and the notch's inner corner, the one vertex of the die inside its box
set die_x 0.0
set die_y 0.0
foreach { x y } $::env(DIE_AREA) {
  set die_x [expr { max($die_x, $x) }]
  set die_y [expr { max($die_y, $y) }]
}
foreach { x y } $::env(DIE_AREA) {
  if { $x > 0 && $x < $die_x && $y > 0 && $y < $die_y } {
    set corner_x $x
    set corner_y $y
  }
}
if { ![info exists corner_x] } {
  utl::error FLW 901 "The die has no notch: give DIE_AREA as the L-shaped polygon."
}
puts "PINS: die $die_x x $die_y um, inner corner at ($corner_x, $corner_y)"

# Place a row of pins along an edge, one every step tracks. Side is the direction into
# the die, and each pin lies inside the die against the edge, 0.2 um wide and long enough
# for the least area of Metal2 and Metal3.
proc place_row { names edge side start step } {
  set length 0.72
  set width 0.2
  set position $start
  foreach name $names {
    switch $side {
      north { set layer Metal2; set location [list $position [expr { $edge + $length / 2 }]]; set size [list $width $length] }
      south { set layer Metal2; set location [list $position [expr { $edge - $length / 2 }]]; set size [list $width $length] }
      east  { set layer Metal3; set location [list [expr { $edge + $length / 2 }] $position]; set size [list $length $width] }
      west  { set layer Metal3; set location [list [expr { $edge - $length / 2 }] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr { $position + $step * ($side in {north south} ? 0.48 : 0.42) }]
  }
  return [llength $names]
}

proc ports { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

proc on_track { value pitch } {
  return [expr { round($value / $pitch) * $pitch }]
}

set x_pitch 0.48
set y_pitch 0.42

# Channels 0 and 1 on the notch's north-facing edge, ending 40 um short of the inner corner
set names [ports {smp0_* smp1_*}]
set step 4
set start [on_track [expr { $corner_x - 40.0 - [llength $names] * $step * $x_pitch }] $x_pitch]
puts "PINS: [place_row $names $corner_y south $start $step] on the notch's north-facing edge"

# Channels 2 and 3 and their clock on the notch's west-facing edge, centred on it
set names [concat [ports {smp2_* smp3_*}] sample_clk]
set step 6
set start [on_track [expr { ($corner_y + $die_y) / 2 - [llength $names] * $step * $y_pitch / 2 }] $y_pitch]
puts "PINS: [place_row $names $corner_x east $start $step] on the notch's west-facing edge"

# Register port, clocks, resets, test and grants on the south edge of the east leg
set names [concat [ports {csr_*}] reg_clk reg_rst_n core_clk core_rst_n sample_rst_n \
  scan_en test_mode [ports {scan_in* scan_out*}] [ports {gnt_*}]]
set step 4
set centre [expr { [info exists ::env(UTR_SOUTH_PINS_CENTRE)] ? $::env(UTR_SOUTH_PINS_CENTRE) : ($corner_x + $die_x) / 2 }]
set start [on_track [expr { $centre - [llength $names] * $step * $x_pitch / 2 }] $x_pitch]
puts "PINS: [place_row $names 0.0 north $start $step] on the south edge"

# Demodulator port on the east edge, level with the inner corner beside the output FIFO
set names [ports {dmd_*}]
set step 6
set start [on_track [expr { $corner_y - [llength $names] * $step * $y_pitch / 2 }] $y_pitch]
puts "PINS: [place_row $names $die_x west $start $step] on the east edge"

# Stop on any port left without a place
set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  set status [lmap bpin [$bterm getBPins] { $bpin getPlacementStatus }]
  if { [llength $status] == 0 || [lindex $status 0] ni {PLACED FIRM LOCKED FIXED COVER} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 902 "Ports without a place: $unplaced"
}
