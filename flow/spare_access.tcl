# Keep-outs over the spare outputs

# Each open output of a spare cell gets a keep-out on Metal2 and Metal3 over the largest rectangle
# of its pin, wide enough for a stacked Via1 and Via2, so that no wire of the router or its repairs
# shuts the output in. The pre-route hook sets ::spare_access_add to create them, and the fill
# stage's hook takes them out again before the layout is written.
proc spare_keepouts { block } {
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach inst [$block getInsts] {
    if { ![string match "spare_c*" [$inst getName]] } {
      continue
    }
    set transform [$inst getTransform]
    foreach term [$inst getITerms] {
      if { ![$term isOutputSignal] || [$term getNet] ne "NULL" } {
        continue
      }
      set largest {}
      set largest_area 0
      foreach mpin [[$term getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [[$box getTechLayer] getName] ne "Metal1" } {
            continue
          }
          set area [expr { double([$box getDX]) * [$box getDY] }]
          if { $area > $largest_area } {
            set largest_area $area
            set largest [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if { $largest eq "" } {
        continue
      }
      $transform apply $largest
      set centre [expr { ([$largest xMin] + [$largest xMax]) / 2 }]
      foreach { layer half } [list Metal2 [expr { round(0.16 * $dbu) }] Metal3 [expr { round(0.2 * $dbu) }]] {
        lappend keepouts [list $layer [expr { $centre - $half }] [$largest yMin] [expr { $centre + $half }] [$largest yMax]]
      }
    }
  }
  return $keepouts
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepouts [spare_keepouts $block]
if { [info exists ::spare_access_add] && $::spare_access_add } {
  foreach keepout $keepouts {
    lassign $keepout layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  puts "ROUTE: [llength $keepouts] keep-outs over [expr { [llength $keepouts] / 2 }] spare outputs"
} else {
  set wanted {}
  foreach keepout $keepouts {
    dict set wanted $keepout 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [dict exists $wanted $key] } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "ROUTE: $removed of [llength $keepouts] keep-outs over the spare outputs taken out"
  if { $removed != [llength $keepouts] } {
    utl::error FLW 941 "Expected [llength $keepouts] keep-outs over the spare outputs, found $removed."
  }
}
