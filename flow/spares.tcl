# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells of one cluster in its two rows; every input is tied low by the cluster's own tie cells
set spare_rows {
  {sdfrbpq_1 mux2_1 xor2_1 and2_1 and2_1 or2_1 or2_1}
  {nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_1 buf_2 a21oi_1 o21ai_1 antennanp antennanp tielo tielo tielo tielo
   tielo tiehi}
}
set tie_fanout 8

# Every logic cell must lie within this distance of the farthest cell of a cluster; the check
# allows 200 um, and 195 leaves room for a cell centre between two samples
set reach [expr { 195 * $dbu }]
set pitch [expr { 165 * $dbu }]
set sample_step [expr { 8 * $dbu }]

# Row intervals by row origin
set row_height 0
set site_width 0
array set rows {}
array set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orients([$box yMin]) [$row getOrient]
  set row_height [expr { [$box yMax] - [$box yMin] }]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [array names rows]]

# Widths of the cluster's rows
set row_widths {}
foreach cells $spare_rows {
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster sg13g2_$cell] getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

proc inside_row { y x0 x1 } {
  global rows
  if { ![info exists rows($y)] } {
    return 0
  }
  foreach span $rows($y) {
    if { $x0 >= [lindex $span 0] && $x1 <= [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

proc clear_of_clusters { x y } {
  global placed_boxes cluster_width row_height
  foreach box $placed_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x < $bx1 && $x + $cluster_width > $bx0 && $y < $by1 && $y + 2 * $row_height > $by0 } {
      return 0
    }
  }
  return 1
}

# Find the legal two-row place nearest to a target, with its lower left corner on a site
proc nearest_place { tx ty } {
  global row_ys row_height cluster_width site_width
  set best {}
  set best_distance -1
  foreach y $row_ys {
    set dy [expr { abs($y + $row_height - $ty) }]
    if { $best_distance >= 0 && $dy >= $best_distance } {
      continue
    }
    set upper [expr { $y + $row_height }]
    set x0 [expr { $tx - $cluster_width / 2 }]

    # Try sites outwards from the target until one fits in both rows
    for { set step 0 } { $step < 5000 } { incr step } {
      foreach sign {1 -1} {
        set x [expr { (($x0 + $sign * $step * $site_width) / $site_width) * $site_width }]
        set distance [expr { abs($x + $cluster_width / 2 - $tx) + $dy }]
        if { $best_distance >= 0 && $distance >= $best_distance } {
          continue
        }
        if { [inside_row $y $x [expr { $x + $cluster_width }]]
             && [inside_row $upper $x [expr { $x + $cluster_width }]]
             && [clear_of_clusters $x $y] } {
          set best [list $x $y]
          set best_distance $distance
        }
      }
      if { $best_distance >= 0 && $step * $site_width + $dy >= $best_distance } {
        break
      }
    }
  }
  return $best
}

# Centres of the cluster's cells at a place, for the coverage sums
proc member_centres { x y } {
  global spare_rows db row_height
  set centres {}
  set row_y $y
  foreach cells $spare_rows {
    set cell_x $x
    foreach cell $cells {
      set width [[$db findMaster sg13g2_$cell] getWidth]
      lappend centres [list [expr { $cell_x + $width / 2 }] [expr { $row_y + $row_height / 2 }]]
      incr cell_x $width
    }
    incr row_y $row_height
  }
  return $centres
}

# Keep each cluster's four extreme sums, so that the Manhattan distance from a point to the
# cluster's farthest cell is the largest of four differences
proc cluster_extremes { x y } {
  set sums {}
  set differences {}
  foreach centre [member_centres $x $y] {
    lassign $centre cx cy
    lappend sums [expr { $cx + $cy }]
    lappend differences [expr { $cx - $cy }]
  }
  return [list [tcl::mathfunc::min {*}$sums] [tcl::mathfunc::max {*}$sums] \
            [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}

proc reach_of { px py extremes } {
  lassign $extremes min_sum max_sum min_difference max_difference
  set sum [expr { $px + $py }]
  set difference [expr { $px - $py }]
  return [tcl::mathfunc::max [expr { $sum - $min_sum }] [expr { $max_sum - $sum }] \
            [expr { $difference - $min_difference }] [expr { $max_difference - $difference }]]
}

# Sample every row at a fixed step; a cell's centre can lie anywhere along a row
set samples {}
foreach y $row_ys {
  set cy [expr { $y + $row_height / 2 }]
  foreach span $rows($y) {
    lassign $span x0 x1
    for { set x $x0 } { $x <= $x1 } { incr x $sample_step } {
      lappend samples [list $x $cy]
    }
    lappend samples [list $x1 $cy]
  }
}

# Start from a checkerboard lattice, whose diamonds of radius pitch tile the core
set core [$block getCoreArea]
set places {}
set placed_boxes {}
set extremes {}
proc add_cluster { place } {
  global places placed_boxes extremes cluster_width row_height
  lassign $place x y
  lappend places $place
  lappend placed_boxes [list $x $y [expr { $x + $cluster_width }] [expr { $y + 2 * $row_height }]]
  lappend extremes [cluster_extremes $x $y]
}
set column 0
for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
  set line 0
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] + $pitch / 2 } { incr y $pitch } {
    # Leave out lattice points over a macro or the notch, and let the reach pass fill in
    if { ($column + $line) % 2 == 0 } {
      set place [nearest_place $x $y]
      if { [llength $place] > 0 && abs([lindex $place 0] + $cluster_width / 2 - $x)
                                    + abs([lindex $place 1] + $row_height - $y) <= $pitch / 3 } {
        add_cluster $place
      }
    }
    incr line
  }
  incr column
}
set lattice [llength $places]

# Add a cluster at the first sample still out of reach until every sample is covered
proc uncovered { samples } {
  global extremes reach
  set left {}
  foreach sample $samples {
    lassign $sample px py
    set covered 0
    foreach cluster $extremes {
      if { [reach_of $px $py $cluster] <= $reach } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend left $sample
    }
  }
  return $left
}
# Add a cluster at the first sample still out of reach until every sample is covered
set left [uncovered $samples]
while { [llength $left] > 0 } {
  set place [nearest_place {*}[lindex $left 0]]
  if { [llength $place] == 0 } {
    utl::error FLW 931 "No place for a spare cluster near [lindex $left 0]."
  }
  add_cluster $place
  set left [uncovered $left]
}
puts "SPARES: [llength $places] clusters, $lattice from the lattice, [expr { [llength $places] - $lattice }] added for reach"

# Create the cells, tie their inputs and hold them in place
set spare_count 0
set spare_area 0
set number 0
foreach place $places {
  lassign $place x y
  set prefix [format "spare_c%02d" $number]
  set cells {}
  set ties {}
  set row_y $y
  array unset seen
  foreach row_cells $spare_rows {
    set cell_x $x
    foreach cell $row_cells {
      set master [$db findMaster sg13g2_$cell]
      if { ![info exists seen($cell)] } {
        set seen($cell) 0
      }
      set inst [odb::dbInst_create $block $master "${prefix}_${cell}_$seen($cell)"]
      incr seen($cell)
      $inst setOrient $row_orients($row_y)
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      if { [string match "tie*" $cell] } {
        lappend ties $inst
      } else {
        lappend cells $inst
      }
      incr cell_x [$master getWidth]
      incr spare_count
      set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] }]
    }
    incr row_y $row_height
  }

  # Tie every spare input low, eight loads to a tie cell
  set inputs {}
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
  }
  set tie_index 0
  foreach tie $ties {
    if { [[$tie getMaster] getName] ne "sg13g2_tielo" } {
      continue
    }
    set loads [lrange $inputs [expr { $tie_index * $tie_fanout }] [expr { ($tie_index + 1) * $tie_fanout - 1 }]]
    if { [llength $loads] == 0 } {
      break
    }
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L_LO] connect $net
    foreach pin $loads {
      $pin connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }
  if { [llength $inputs] > $tie_index * $tie_fanout } {
    utl::error FLW 932 "Cluster $prefix has [llength $inputs] inputs for $tie_index tie cells."
  }

  # Hold every cell but the flop, which would stop the tree builder; the tree's hook holds it
  foreach inst [concat $cells $ties] {
    if { [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" } {
      $inst setDoNotTouch 1
    }
  }
  incr number
}
puts [format "SPARES: %d cells, %.1f um2, cluster %.2f x %.2f um" $spare_count \
  [expr { double($spare_area) / $dbu / $dbu }] [expr { double($cluster_width) / $dbu }] \
  [expr { 2.0 * $row_height / $dbu }]]

# Join the spares' supply pins to the grid now, as the checks after placement expect
global_connect
