# Physical figures of a placed or routed layout

set def $::env(PHYSICAL_DEF)
set hold_prefix $::env(PHYSICAL_HOLD_PREFIX)
set hold_limit $::env(PHYSICAL_HOLD_LIMIT)
set planned $::env(PHYSICAL_PLANNED_CELLS)
set size_tolerance $::env(PHYSICAL_SIZE_TOLERANCE)
set target_utilization $::env(PHYSICAL_TARGET_UTILIZATION)
set utilization_tolerance $::env(PHYSICAL_UTILIZATION_TOLERANCE)
set taps $::env(PHYSICAL_TAPS)
set spare_mode $::env(PHYSICAL_SPARES)
set failures 0

foreach lef $::env(PHYSICAL_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc fail { message } {
  global failures
  puts "PHYSICAL: FAIL $message"
  incr failures
}

# Shoelace area of a flat list of x y pairs, in um2
proc polygon_area { points } {
  set sum 0.0
  set count [expr { [llength $points] / 2 }]
  for { set i 0 } { $i < $count } { incr i } {
    set j [expr { ($i + 1) % $count }]
    set sum [expr { $sum + [lindex $points [expr { 2 * $i }]] * [lindex $points [expr { 2 * $j + 1 }]] \
      - [lindex $points [expr { 2 * $j }]] * [lindex $points [expr { 2 * $i + 1 }]] }]
  }
  return [expr { abs($sum) / 2.0 }]
}

# Read the die and core polygons from the outline settings
set outline [dict create]
set file [open $::env(PHYSICAL_OUTLINE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*export\s+(DIE_AREA|CORE_AREA)\s*[:?]?=\s*(.*)$} $line -> key value] } {
    dict set outline $key [string trim $value]
  }
}
close $file
foreach key {DIE_AREA CORE_AREA} {
  if { ![dict exists $outline $key] || [llength [dict get $outline $key]] < 8 || [llength [dict get $outline $key]] % 2 } {
    puts "PHYSICAL: FAIL no $key polygon in $::env(PHYSICAL_OUTLINE)"
    exit 1
  }
}

# Drop repeated and collinear vertices, so that polygons compare by their corners
proc corners { points } {
  set unique {}
  foreach point $points {
    if { $point ne [lindex $unique end] } {
      lappend unique $point
    }
  }
  if { [llength $unique] > 1 && [lindex $unique 0] eq [lindex $unique end] } {
    set unique [lrange $unique 0 end-1]
  }
  set count [llength $unique]
  set kept {}
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $unique [expr { ($i + $count - 1) % $count }]] x0 y0
    lassign [lindex $unique $i] x1 y1
    lassign [lindex $unique [expr { ($i + 1) % $count }]] x2 y2
    if { ($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) != 0 } {
      lappend kept [list $x1 $y1]
    }
  }
  return [lsort $kept]
}

# Compare the layout's die with the outline
set die {}
set vertices [[$block getDieAreaPolygon] getPoints]
for { set i 0 } { $i < [$vertices size] } { incr i } {
  set point [$vertices get $i]
  lappend die [list [expr { round([$point getX]) }] [expr { round([$point getY]) }]]
}
set expected {}
foreach { x y } [dict get $outline DIE_AREA] {
  lappend expected [list [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
}
if { [corners $die] ne [corners $expected] } {
  puts "PHYSICAL: FAIL the die of [file tail $def] ([corners $die]) is not the outline's ([corners $expected])"
  exit 1
}
set core_area [polygon_area [dict get $outline CORE_AREA]]
set die_area [polygon_area [dict get $outline DIE_AREA]]

# Sum cells, macros and hold buffers; fill and decap cells are left out
set spare_pattern {^spare_c([0-9]{2,})_(.+)_([0-9]+)$}
set cells 0
set cell_area 0.0
set logic_cells 0
set logic_area 0.0
set macros 0
set macro_area 0.0
set hold_cells 0
set hold_area 0.0
set inserted 0
set unplaced 0
set logic {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE_SPACER" } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [regexp $spare_pattern [$inst getName]] } {
      lappend spares $inst
      continue
    }
    incr logic_cells
    set logic_area [expr { $logic_area + $area }]
    lappend logic $inst
    if { [$inst getSourceType] eq "TIMING" } {
      incr inserted
    }
    if { [string match "${hold_prefix}*" [$inst getName]] } {
      incr hold_cells
      set hold_area [expr { $hold_area + $area }]
    }
  }
}
puts [format "PHYSICAL: %s: %d cells (%.0f um2) with the spare clusters, %d cells (%.0f um2) without, %d macros (%.0f um2), die %.0f um2, core %.0f um2" \
  [file tail $def] $cells $cell_area $logic_cells $logic_area $macros $macro_area $die_area $core_area]
if { $unplaced } {
  fail "$unplaced instances are not placed, so the layout is not yet placed"
}
if { $logic_cells == 0 } {
  fail "no standard cells"
}

# Hold buffers against the cell area without the spare clusters
set hold_share [expr { $logic_cells ? 100.0 * $hold_area / $logic_area : 0.0 }]
set verdict [expr { $hold_share <= $hold_limit ? "within" : "over" }]
puts [format "PHYSICAL: hold buffers %d cells named %s*, %.0f um2, %.2f%% of the cell area without spare clusters, %s the limit of %s%%" \
  $hold_cells $hold_prefix $hold_area $hold_share $verdict $hold_limit]
if { $hold_share > $hold_limit } {
  fail [format "hold buffers take %.2f%% of cell area, limit %s%%" $hold_share $hold_limit]
}

# Utilization of the L-shaped core, spare clusters included
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "PHYSICAL: utilization %.1f%% of the L-shaped core (cells with spare clusters and macros %.0f um2 over %.0f um2), target %s%% at the floorplan" \
  $utilization [expr { $cell_area + $macro_area }] $core_area $target_utilization]
if { $utilization_tolerance ne "" && abs($utilization - $target_utilization) > $utilization_tolerance } {
  fail [format "utilization %.1f%% is more than %s points from %s%%" $utilization $utilization_tolerance $target_utilization]
}

# Trace the scan enable tree from its port through buffers and inverters
set scan_tree {}
set port [$block findBTerm scan_en]
set nets [expr { $port eq "NULL" ? {} : [list [$port getNet]] }]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $cell] && [$inst getSourceType] eq "TIMING" } {
        dict set scan_tree [$inst getName] 1
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
  }
  set nets $next
}

# Sort the placed cells by where they came from
set origins {synthesis placement_buffers scan_enable_tree clock_trees hold_buffers ties antenna_diodes spare_clusters}
foreach origin $origins {
  set by_origin($origin) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set name [$inst getName]
  if { [regexp $spare_pattern $name] } {
    set origin spare_clusters
  } elseif { [dict exists $scan_tree $name] } {
    set origin scan_enable_tree
  } elseif { [$master getType] eq "CORE_ANTENNACELL" } {
    set origin antenna_diodes
  } elseif { [regexp {^sg13g2_tie} [$master getName]] } {
    set origin ties
  } elseif { [string match "${hold_prefix}*" $name] } {
    set origin hold_buffers
  } elseif { [string match clk* $name] && [$inst getSourceType] eq "TIMING" } {
    set origin clock_trees
  } elseif { [$inst getSourceType] eq "TIMING" && ![string match remap* $name] } {
    set origin placement_buffers
  } else {
    set origin synthesis
  }
  incr by_origin($origin)
}
foreach origin $origins {
  puts [format "PHYSICAL: cells from %-18s %6d" $origin $by_origin($origin)]
}

# Placed cells without the spare clusters against the planned size
set difference [expr { $logic_cells - $planned }]
set share [expr { 100.0 * $difference / $planned }]
puts [format "PHYSICAL: cell count %d placed cells without spare clusters at TAPS %s, %+d against the planned %d (%+.1f%%), %d of them added after synthesis" \
  $logic_cells $taps $difference $planned $share $inserted]
if { $size_tolerance ne "" && abs($share) > $size_tolerance } {
  fail [format "cell count is %+.1f%% from the planned %d, tolerance %s%%" $share $planned $size_tolerance]
}

# Cells, cell area and hold buffers against the bounds given, such as an earlier release's figures
foreach {key value label} [list MAX_CELLS $logic_cells "placed cells without spare clusters" \
    MAX_CELL_AREA $logic_area "cell area without spare clusters, um2" \
    MAX_HOLD_CELLS $hold_cells "hold buffers"] {
  set bound $::env(PHYSICAL_$key)
  if { $bound eq "" } {
    continue
  }
  set verdict [expr { $value <= $bound ? "within" : "over" }]
  puts [format "PHYSICAL: %s %.0f, %s the bound of %s" $label $value $verdict $bound]
  if { $value > $bound } {
    fail [format "%s %.0f over the bound of %s" $label $value $bound]
  }
}

# Spare clusters by number, with their cells and area
set spare_mix [dict create]
foreach entry [split $::env(PHYSICAL_SPARE_MIX) ,] {
  lassign [split $entry :] kind count
  dict set spare_mix $kind $count
}
set clusters [dict create]
set spare_cells 0
set spare_area 0.0
set tie_cells 0
set tie_area 0.0
set by_kind [dict create]
foreach inst $spares {
  regexp $spare_pattern [$inst getName] -> cluster kind
  set master [$inst getMaster]
  if { [$master getName] ne "sg13g2_$kind" } {
    fail "spare [$inst getName] is a [$master getName], not the sg13g2_$kind its name gives"
  }
  dict lappend clusters $cluster $inst
  dict incr by_kind $kind
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { $kind in {tielo tiehi} } {
    incr tie_cells
    set tie_area [expr { $tie_area + $area }]
  } else {
    incr spare_cells
    set spare_area [expr { $spare_area + $area }]
  }
}
foreach inst $logic {
  if { [string match spare_* [$inst getName]] } {
    fail "[$inst getName] is named like a spare but not as spare_cNN_<cell>_<k>"
  }
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {OUTPUT INOUT} } {
      lappend loads "port [$bterm getName]"
    }
  }
  return $loads
}

# Sort every spare into used and left, and check the tie nets
set used_kind [dict create]
set used_spares {}
set open_inputs {}
set tie_overloads {}
set tie_strangers {}
set idle_ties 0
set tied_diodes 0
set complete {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set left [dict create]
  foreach inst [dict get $clusters $cluster] {
    regexp $spare_pattern [$inst getName] -> number kind
    if { $kind in {tielo tiehi} } {
      set loads {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          set loads [net_loads [$iterm getNet]]
        }
      }
      if { [llength $loads] == 0 } {
        incr idle_ties
      } elseif { [llength $loads] > 8 } {
        lappend tie_overloads "[$inst getName] ([llength $loads] loads)"
      }
      foreach load $loads {
        set name [expr { [string match "port *" $load] ? $load : [$load getName] }]
        if { ![regexp $spare_pattern $name -> number] || $number ne $cluster } {
          lappend tie_strangers "[$inst getName] drives $name"
        }
      }
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] } {
        if { $net ne "NULL" && [llength [net_loads $net]] } {
          set used 1
        }
      } elseif { [$iterm isInputSignal] } {
        if { $net eq "NULL" } {
          if { [[$inst getMaster] getType] ne "CORE_ANTENNACELL" } {
            lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        } else {
          if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
            incr tied_diodes
          }
          set driver ""
          foreach other [$net getITerms] {
            if { [$other isOutputSignal] } {
              set driver [[$other getInst] getName]
            }
          }
          if { !([regexp $spare_pattern $driver -> number driver_kind] && $number eq $cluster &&
              $driver_kind in {tielo tiehi}) } {
            set used 1
          }
        }
      }
    }
    if { $used } {
      dict incr used_kind $kind
      lappend used_spares [$inst getName]
    } else {
      dict incr left $kind
    }
  }
  set whole 1
  dict for {kind count} $spare_mix {
    if { ![dict exists $left $kind] || [dict get $left $kind] < $count } {
      set whole 0
    }
  }
  if { $whole } {
    lappend complete $cluster
  }
}

# Report the spares against the mode
if { [llength $spares] == 0 } {
  if { $spare_mode eq "auto" } {
    puts "PHYSICAL: no spare-cluster cells (spare_cNN_*), and none are required"
  } else {
    fail "no spare-cluster cells (spare_cNN_*) in [file tail $def], where the $spare_mode mode expects them"
  }
} else {
  set mix_text [join [lmap {kind count} $spare_mix { string cat $kind : $count }] ,]
  puts [format "PHYSICAL: spare clusters %d, %d of them complete (the mix %s present and unused)" \
    [dict size $clusters] [llength $complete] $mix_text]
  set kinds [lsort -unique [concat [dict keys $spare_mix] [dict keys $by_kind]]]
  set counts {}
  foreach kind $kinds {
    if { $kind ni {tielo tiehi} } {
      lappend counts "$kind [expr { [dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0 }]"
    }
  }
  foreach kind {tielo tiehi} {
    lappend counts "$kind [expr { [dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0 }]"
  }
  puts "PHYSICAL: spares by master: [join $counts {, }]"

  # Spare area against the cell area with the spare clusters
  set spare_share [expr { 100.0 * ($spare_area + $tie_area) / $cell_area }]
  set area_limit $::env(PHYSICAL_MAX_SPARE_AREA_PCT)
  set verdict [expr { $spare_share <= $area_limit ? "within" : "over" }]
  puts [format "PHYSICAL: spare area %.0f um2 in %d spares and %.0f um2 in %d ties, together %.2f%% of the cell area with spare clusters, %s the bound of %s%%" \
    $spare_area $spare_cells $tie_area $tie_cells $spare_share $verdict $area_limit]
  if { $spare_share > $area_limit } {
    fail [format "spare clusters take %.2f%% of the cell area, bound %s%%" $spare_share $area_limit]
  }

  # Inputs and tie nets
  if { [llength $open_inputs] } {
    fail "[llength $open_inputs] spare inputs are open, such as [lrange $open_inputs 0 2]"
  }
  if { [llength $tie_overloads] } {
    fail "[llength $tie_overloads] spare ties drive more than 8 loads, such as [lrange $tie_overloads 0 2]"
  }
  puts [format "PHYSICAL: spare ties %d, %d with no load, %d driving cells outside their cluster; %d spare antenna diodes on a net" \
    $tie_cells $idle_ties [llength $tie_strangers] $tied_diodes]

  if { $spare_mode eq "metal-only" } {
    puts "PHYSICAL: spares used and left by master:"
    foreach kind $kinds {
      if { $kind in {tielo tiehi} } {
        continue
      }
      set total [expr { [dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0 }]
      set used [expr { [dict exists $used_kind $kind] ? [dict get $used_kind $kind] : 0 }]
      puts [format "PHYSICAL:   %-10s %4d used %4d left" $kind $used [expr { $total - $used }]]
    }
    set broken {}
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
      if { $cluster ni $complete } {
        lappend broken c$cluster
      }
    }
    puts [format "PHYSICAL: clusters still complete %d of %d%s" [llength $complete] [dict size $clusters] \
      [expr { [llength $broken] ? ", not complete: [join $broken { }]" : "" }]]
  } else {
    if { [llength $used_spares] } {
      fail "[llength $used_spares] spares are connected to logic, such as [lrange $used_spares 0 2]"
    }
    if { [llength $tie_strangers] } {
      fail "[llength $tie_strangers] spare ties drive cells outside their cluster, such as [lrange $tie_strangers 0 1]"
    }
    if { [llength $complete] < [dict size $clusters] } {
      fail "[expr { [dict size $clusters] - [llength $complete] }] spare clusters lack part of the mix $mix_text"
    }
  }

  # Bound each complete cluster by its members' centres on the four diagonals, so that the distance to
  # its farthest member is the largest of four differences
  set diagonals {}
  foreach cluster $complete {
    set sum_low inf
    set difference_low inf
    set difference_high -inf
    set sum_high -inf
    foreach inst [dict get $clusters $cluster] {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set sum_low [expr { min($sum_low, $x + $y) }]
      set sum_high [expr { max($sum_high, $x + $y) }]
      set difference_low [expr { min($difference_low, $x - $y) }]
      set difference_high [expr { max($difference_high, $x - $y) }]
    }
    lappend diagonals $cluster $sum_low $sum_high $difference_low $difference_high
  }

  # Find the logic cell farthest from its nearest complete cluster
  set worst -1.0
  set worst_inst ""
  set worst_cluster ""
  foreach inst [expr { [llength $complete] ? $logic : {} }] {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set sum [expr { $x + $y }]
    set difference [expr { $x - $y }]
    set nearest inf
    foreach {cluster sum_low sum_high difference_low difference_high} $diagonals {
      set distance [expr { max($sum - $sum_low, $sum_high - $sum, $difference - $difference_low, $difference_high - $difference) }]
      if { $distance < $nearest } {
        set nearest $distance
        set nearest_cluster $cluster
        if { $nearest <= $worst } {
          break
        }
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_inst $inst
      set worst_cluster $nearest_cluster
    }
  }
  set distance_limit $::env(PHYSICAL_MAX_SPARE_DISTANCE)
  if { [llength $complete] == 0 } {
    if { $spare_mode eq "metal-only" } {
      puts "PHYSICAL: no complete spare cluster is left"
    } else {
      fail "no complete spare cluster, so no logic cell has one within $distance_limit um"
    }
  } else {
    set box [$worst_inst getBBox]
    set worst [expr { $worst / $dbu }]
    set verdict [expr { $spare_mode eq "metal-only" ? "not bounded in the metal-only mode" :
      $worst <= $distance_limit ? "within the bound of $distance_limit um" : "over the bound of $distance_limit um" }]
    puts [format "PHYSICAL: farthest logic cell from a complete spare cluster: %s at (%.1f, %.1f) um, %.1f um from every cell of c%s, %s" \
      [$worst_inst getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
      $worst $worst_cluster $verdict]
    if { $spare_mode ne "metal-only" && $worst > $distance_limit } {
      fail [format "logic cell %s is %.1f um from its nearest complete spare cluster c%s, bound %s um" \
        [$worst_inst getName] $worst $worst_cluster $distance_limit]
    }
  }
}

if { $failures } {
  puts "PHYSICAL: FAIL $failures figures"
  exit 1
}
puts "PHYSICAL: PASS"
