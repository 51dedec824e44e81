# Tie cells shared by place

set block [ord::get_db_block]
set tie_fanout 8
set band [expr { 20 * [[ord::get_db_tech] getDbUnitsPerMicron] }]

# A tie cell has one output and no input
proc is_tie { inst } {
  set outputs 0
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] } {
      return 0
    }
    if { [$pin isOutputSignal] } {
      incr outputs
    }
  }
  return [expr { $outputs == 1 }]
}

proc output_pin { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return NULL
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set ties {}
foreach inst [$block getInsts] {
  if { [is_tie $inst] } {
    lappend ties $inst
  }
}

# Regroup the loads of each tie cell: pins of one macro in order along its edge, and other
# cells in rows of 20 um from west to east, eight loads to a tie cell placed among them
set before [llength $ties]
set after 0
set number 0
foreach tie $ties {
  set master [$tie getMaster]
  set output [output_pin $tie]
  set net [$output getNet]
  set loads {}
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { $iterm eq $output } {
        continue
      }
      lassign [pin_centre $iterm] x y
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend loads [list [$inst getName] 0 $x $iterm]
      } else {
        lappend loads [list "" [expr { $y / $band }] $x $iterm]
      }
    }
  }
  set loads [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $loads]]]

  # Keep the original cell only for the ports that it drives
  set keep [expr { $net ne "NULL" && [llength [$net getBTerms]] > 0 }]
  if { $keep } {
    incr after
  } else {
    odb::dbInst_destroy $tie
  }

  for { set first 0 } { $first < [llength $loads] } { incr first $tie_fanout } {
    set group [lrange $loads $first [expr { $first + $tie_fanout - 1 }]]
    while { [$block findInst "tie_$number"] ne "NULL" } {
      incr number
    }
    set shared [odb::dbInst_create $block $master "tie_$number"]
    set shared_net [odb::dbNet_create $block "tie_${number}_net"]
    [output_pin $shared] connect $shared_net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 3]
      lassign [pin_centre $iterm] load_x load_y
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $shared_net
    }
    $shared setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $shared setPlacementStatus PLACED

    # Hold the group, or the resizer gives each load a tie cell of its own again
    $shared setDoNotTouch 1
    $shared_net setDoNotTouch 1
    incr after
  }
  if { !$keep && $net ne "NULL" } {
    odb::dbNet_destroy $net
  }
}
# Join the new cells to the supplies, as the grid was built before them
global_connect
puts "TIES: $before tie cells regrouped into $after, at most $tie_fanout loads each"
