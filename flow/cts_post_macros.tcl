# Clock tree across the macros

# The tree builder can put a buffer of a branch on the far side of a macro from the rest of its
# nets, in the multiplier band say, and the router then takes the net round the macro's end. A tree
# cell that stands alone on one side of a macro is moved into the free column at its height when the
# way round the macro's nearer end would make its net longer than 1.5 times its pin span. A move
# that is not needed lengthens a balanced branch, as one into the column 860 um away did.
set block [ord::get_db_block]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : "" } }] ""]

proc tree_point { term } {
  set inst [$term getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$term getAvgXY] ok x y
    if { $ok } {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc tree_side { macro term } {
  set box [$macro getBBox]
  lassign [tree_point $term] x y
  if { $x <= [$box xMin] || $x >= [$box xMax] } {
    return none
  }
  return [expr { 2 * $y >= [$box yMin] + [$box yMax] ? "above" : "below" }]
}

# Half perimeter of the pins, and of the pins with the box stretched past the nearer end of the macro
proc tree_span { terms } {
  set xs [lmap term $terms { lindex [tree_point $term] 0 }]
  set ys [lmap term $terms { lindex [tree_point $term] 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

proc tree_detour { macro terms } {
  lassign [tree_span $terms] x0 y0 x1 y1
  set box [$macro getBBox]
  set halo 10000
  set west [expr { max(0, $x0 - ([$box xMin] - $halo)) }]
  set east [expr { max(0, ([$box xMax] + $halo) - $x1) }]
  set span [expr { ($x1 - $x0) + ($y1 - $y0) }]
  return [list $span [expr { $span + 2 * min($west, $east) }]]
}

proc tree_cell { inst } {
  return [regexp {^(clkbuf_|clkinv_|clock_side_)} [$inst getName]]
}

# Clock nets from the ports through buffers, inverters and gates
proc tree_nets { block } {
  set nets {}
  set queue [lmap name $::env(UTR_CLOCK_SIDE_PORTS) { [$block findBTerm $name] getNet }]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if { [$term isInputSignal] && [regexp {buf|inv|lgcp} $master] } {
        foreach output [[$term getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

set column $::side_column
set moved 0
set kept 0
set left 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set changed 0
  set left 0
  foreach net [tree_nets $block] {
    set terms [lsearch -all -inline -not [lmap term [$net getITerms] {
      expr { [$term isInputSignal] || [$term isOutputSignal] ? $term : "" } }] ""]
    foreach macro $macros {
      set above {}
      set below {}
      foreach term $terms {
        set side [tree_side $macro $term]
        if { $side ne "none" } {
          lappend $side $term
        }
      }
      if { [llength $above] == 0 || [llength $below] == 0 } {
        continue
      }
      lassign [tree_detour $macro $terms] span detour
      if { $detour <= 1.5 * $span } {
        if { $pass == 0 } {
          puts [format "CTS: %s left across %s, %.0f um round its nearer end against a span of %.0f um" \
            [$net getName] [$macro getName] [expr { $detour / 1000.0 }] [expr { $span / 1000.0 }]]
          incr kept
        }
        continue
      }
      set lone [expr { [llength $above] < [llength $below] ? $above : $below }]
      set insts [lsort -unique [lmap term $lone { $term getInst }]]
      if { [llength [lsearch -all -inline -not [lmap inst $insts { tree_cell $inst }] 1]] > 0 } {
        incr left
        continue
      }
      foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr { $column - [[$inst getMaster] getWidth] / 2 }] $y
        $inst setPlacementStatus PLACED
        puts [format "CTS: %s moved from (%.1f, %.1f) um to the free column, alone on its side of %s on %s, %.0f um round against a span of %.0f um" \
          [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [$macro getName] [$net getName] \
          [expr { $detour / 1000.0 }] [expr { $span / 1000.0 }]]
        incr moved
        incr changed
      }
    }
  }
  if { $changed == 0 } {
    break
  }
}
puts "CTS: $moved tree cells moved to the free column, $kept clock nets left across a macro within 1.5 times their span, $left clock nets parted by a macro at registers or gates"
if { $moved > 0 } {
  detailed_placement
  check_placement
}

source [file join [file dirname [info script]] cts_post.tcl]

# Place the spare clusters once the tree stands (UTR_SPARES_AFTER_TREE). Placed before the tree,
# a move of a few clusters moved the registers and gates that the tree is built on, and the tree
# builder then built another tree. The tree cells and gates are held while the logic makes room,
# so that only logic moves.
if { [info exists ::env(UTR_SPARES_AFTER_TREE)] && $::env(UTR_SPARES_AFTER_TREE) } {
  set held {}
  set ::spare_keep_clear {}
  foreach net [tree_nets $block] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isOutputSignal] } {
        continue
      }
      set box [$inst getBBox]
      lappend ::spare_keep_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  puts "CTS: [llength $held] tree cells and gates held while the spares are placed"
  uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "spare_c*" [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  estimate_parasitics -placement
  puts "CTS: timing with the spares in place"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  source [file join [file dirname [info script]] clock_skew.tcl]
}
