# Global routing set-up

# Route with more of each layer than placement assumed. At 0.65, 0.5 and 0.15 the routes
# overflowed west of the coefficient macros; at 0.4, 0.4 and 0.1 they fit.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# Keep the tree's margin on transitions in the repairs on global routes
set ::env(SLEW_MARGIN) 35

# Pull the notch's blockages back to the gcell line west of its edge, because the gcells
# along the west-facing edge are 93% blocked and leave no room for the sample pins there.
# The post-route hook puts them back before detailed routing.
set block [ord::get_db_block]
set gcell [expr { round(7.2 * [$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set ::notch_blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] != [$die xMin] || [$box yMax] != [$die yMax] || [$box xMax] >= [$die xMax] } {
    continue
  }
  set layer [$box getTechLayer]
  set original [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
  lassign $original x0 y0 x1 y1
  set trimmed [odb::dbObstruction_create $block $layer $x0 $y0 [expr { $x1 / $gcell * $gcell }] $y1]
  lappend ::notch_blockages [list $trimmed $layer $original]
}
puts "ROUTE: [llength $::notch_blockages] notch blockages pulled back to the gcell line"
