# Physical figures of a placed or routed layout

set def $::env(PHYSICAL_DEF)
set hold_prefix $::env(PHYSICAL_HOLD_PREFIX)
set hold_limit $::env(PHYSICAL_HOLD_LIMIT)
set planned $::env(PHYSICAL_PLANNED_CELLS)
set size_tolerance $::env(PHYSICAL_SIZE_TOLERANCE)
set target_utilization $::env(PHYSICAL_TARGET_UTILIZATION)
set utilization_tolerance $::env(PHYSICAL_UTILIZATION_TOLERANCE)
set taps $::env(PHYSICAL_TAPS)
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
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set hold_cells 0
set hold_area 0.0
set inserted 0
set unplaced 0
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
    if { [$inst getSourceType] eq "TIMING" } {
      incr inserted
    }
    if { [string match "${hold_prefix}*" [$inst getName]] } {
      incr hold_cells
      set hold_area [expr { $hold_area + $area }]
    }
  }
}
puts [format "PHYSICAL: %s: %d cells (%.0f um2), %d macros (%.0f um2), die %.0f um2, core %.0f um2" \
  [file tail $def] $cells $cell_area $macros $macro_area $die_area $core_area]
if { $unplaced } {
  fail "$unplaced instances are not placed, so the layout is not yet placed"
}
if { $cells == 0 } {
  fail "no standard cells"
}

# Hold buffers against cell area
set hold_share [expr { $cells ? 100.0 * $hold_area / $cell_area : 0.0 }]
set verdict [expr { $hold_share <= $hold_limit ? "within" : "over" }]
puts [format "PHYSICAL: hold buffers %d cells named %s*, %.0f um2, %.2f%% of cell area, %s the limit of %s%%" \
  $hold_cells $hold_prefix $hold_area $hold_share $verdict $hold_limit]
if { $hold_share > $hold_limit } {
  fail [format "hold buffers take %.2f%% of cell area, limit %s%%" $hold_share $hold_limit]
}

# Utilization of the L-shaped core
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "PHYSICAL: utilization %.1f%% of the L-shaped core (cells and macros %.0f um2 over %.0f um2), target %s%% at the floorplan" \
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
set origins {synthesis placement_buffers scan_enable_tree clock_trees hold_buffers ties antenna_diodes}
foreach origin $origins {
  set by_origin($origin) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $scan_tree $name] } {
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

# Placed cells against the planned size
set difference [expr { $cells - $planned }]
set share [expr { 100.0 * $difference / $planned }]
puts [format "PHYSICAL: cell count %d placed cells at TAPS %s, %+d against the planned %d (%+.1f%%), %d of them added after synthesis" \
  $cells $taps $difference $planned $share $inserted]
if { $size_tolerance ne "" && abs($share) > $size_tolerance } {
  fail [format "cell count is %+.1f%% from the planned %d, tolerance %s%%" $share $planned $size_tolerance]
}

# Cells, cell area and hold buffers against the bounds given, such as an earlier release's figures
foreach {key value label} [list MAX_CELLS $cells "placed cells" MAX_CELL_AREA $cell_area "cell area, um2" \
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

if { $failures } {
  puts "PHYSICAL: FAIL $failures figures"
  exit 1
}
puts "PHYSICAL: PASS"
