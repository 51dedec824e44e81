# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Channels between macros, in um. The coefficient macros stand well clear of the notch,
# because that gap is the only way north for vertical routes past them.
set pair_channel 90.0
set table_channel 80.0
set band 160.0
set gap 40.0
set corner_gap [expr { [info exists ::env(UTR_CORNER_GAP)] ? $::env(UTR_CORNER_GAP) : 120.0 }]

# A derivative with a shorter north-east leg lowers the coefficient pair and its band below the
# inner corner by this much, so that C0 keeps its gap to B3
set band_drop [expr { [info exists ::env(UTR_BAND_DROP)] ? $::env(UTR_BAND_DROP) : 0.0 }]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Find the core and the inner corner of its L, the one vertex inside its box
set core_x0 1e9
set core_y0 1e9
set core_x1 0.0
set core_y1 0.0
foreach { x y } $::env(CORE_AREA) {
  set core_x0 [expr { min($core_x0, $x) }]
  set core_y0 [expr { min($core_y0, $y) }]
  set core_x1 [expr { max($core_x1, $x) }]
  set core_y1 [expr { max($core_y1, $y) }]
}
foreach { x y } $::env(CORE_AREA) {
  if { $x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1 } {
    set inner_x $x
    set inner_y $y
  }
}
puts [format "MACROS: core (%.2f %.2f) to (%.2f %.2f), inner corner of the core at (%.2f %.2f)" \
  $core_x0 $core_y0 $core_x1 $core_y1 $inner_x $inner_y]

# Find each macro by its master and its place in the hierarchy
proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

set buffer RM_IHPSG13_2P_256x32_c2_bm_bist
set macro(B0) [find_macro $buffer {u_buffer0\M}]
set macro(B1) [find_macro $buffer {u_buffer1\M}]
set macro(B2) [find_macro $buffer {u_buffer2\M}]
set macro(B3) [find_macro $buffer {u_buffer3\M}]
set macro(T) [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_timing_table\M}]
set macro(C0) [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_coef\M.*c0\M}]
set macro(C1) [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_coef\M.*c1\M}]

proc size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# Place a macro with its lower left corner at x y, snapped inwards to the site grid in x
# and the Metal3 track grid in y; every pin of these SRAMs lies on the south edge in R0,
# so MX turns them north
proc place { name x y orient towards_x towards_y } {
  upvar macro macro
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr { ($towards_x > 0 ? ceil($x / 0.48) : floor($x / 0.48)) * 0.48 }]
  set y [expr { ($towards_y > 0 ? ceil($y / 0.42) : floor($y / 0.42)) * 0.42 }]
  set inst $macro($name)
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACROS: %-2s %-28s %s (%.2f %.2f) to (%.2f %.2f)" $name [$inst getName] $orient \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

# South-west leg: the table at the bottom with pins north, then B1 with pins north and B0
# above it with pins south, all flush west, so both pairs face across their channels. A
# derivative whose leg is too short puts the table flush south and east instead, by the
# grant port, and starts the pair at the bottom of the leg.
set table_side [expr { [info exists ::env(UTR_TABLE_SIDE)] ? $::env(UTR_TABLE_SIDE) : "west" }]
lassign [size $macro(T)] width_table height_table
lassign [size $macro(B1)] width_buffer height_buffer
if { $table_side eq "west" } {
  place T $core_x0 $core_y0 MX 1 1
  set y1 [expr { $core_y0 + $height_table + $table_channel }]
} elseif { $table_side eq "east" } {
  place T [expr { $core_x1 - $width_table }] $core_y0 MX -1 1
  set y1 $core_y0
} else {
  utl::error FLW 914 "UTR_TABLE_SIDE is west or east, not $table_side."
}

# With the table gone, the pair can stand against the inner corner instead, which opens a
# channel along the west edge for the routes between the pair's channel and the leg above B0
set pair_side [expr { [info exists ::env(UTR_PAIR_SIDE)] ? $::env(UTR_PAIR_SIDE) : "west" }]
if { $pair_side eq "west" } {
  set xb $core_x0
  set towards 1
} elseif { $pair_side eq "east" } {
  set xb [expr { $inner_x - $width_buffer }]
  set towards -1
} else {
  utl::error FLW 915 "UTR_PAIR_SIDE is west or east, not $pair_side."
}
place B1 $xb $y1 MX $towards 1
set y0 [expr { $y1 + $height_buffer + $pair_channel }]
place B0 $xb $y0 R0 $towards 1
if { $y0 + $height_buffer > $inner_y - $gap } {
  utl::error FLW 912 "B0 reaches into the notch's margin: the south-west leg is too short."
}

# North-east leg: B2 flush north and east with pins south, B3 below it with pins north
set x2 [expr { $core_x1 - $width_buffer }]
set y2 [expr { $core_y1 - $height_buffer }]
place B2 $x2 $y2 R0 -1 -1
set y3 [expr { $y2 - $pair_channel - $height_buffer }]
place B3 $x2 $y3 MX -1 -1

# Coefficient macros east of the inner corner, facing the multiplier band between them
lassign [size $macro(C0)] width_coef height_coef
set xc [expr { $inner_x + $corner_gap }]
set yc0 [expr { $inner_y + $band / 2 - $band_drop }]
set yc1 [expr { $inner_y - $band / 2 - $height_coef - $band_drop }]
place C0 $xc $yc0 R0 1 1
place C1 $xc $yc1 MX 1 -1
if { $yc0 + $height_coef > $y3 - $gap } {
  utl::error FLW 913 "C0 comes within $gap um of B3: the north-east leg is too short."
}

# Hold cells off each macro's edges
set core [$block getCoreArea]
foreach name [lsort [array names macro]] {
  set box [$macro($name) getBBox]
  set margin [expr { round($halo * $dbu) }]
  odb::dbBlockage_create $block [expr { max([$box xMin] - $margin, [$core xMin]) }] \
    [expr { max([$box yMin] - $margin, [$core yMin]) }] [expr { min([$box xMax] + $margin, [$core xMax]) }] \
    [expr { min([$box yMax] + $margin, [$core yMax]) }]
}
