# Floorplan additions

# Block the notch on every metal, because the router's grid covers the whole box of the die
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_x 0.0
set die_y 0.0
foreach { x y } $::env(DIE_AREA) {
  set die_x [expr { max($die_x, $x) }]
  set die_y [expr { max($die_y, $y) }]
}
foreach { x y } $::env(DIE_AREA) {
  if { $x > 0 && $x < $die_x && $y > 0 && $y < $die_y } {
    set notch [list 0 [expr { round($y * $dbu) }] [expr { round($x * $dbu) }] [expr { round($die_y * $dbu) }]]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
puts "FLOORPLAN: notch blocked on every metal, ([join $notch {, }]) in database units"

source [file join [file dirname [info script]] scan_swap.tcl]
