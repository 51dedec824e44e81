# Clock gates at their registers

# Move each clock gate to the median of the registers that it drives. Placement left some
# gates up to 400 um from their registers, and the long wire below such a gate made its branch
# 0.1 ns later once routed than the tree had planned.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match "*lgcp*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set middle [expr { [llength $xs] / 2 }]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "CTS: $moved clock gates moved to their registers"

# Group clock loads by macro side where the layout asks for it
if { [info exists ::env(UTR_CLOCK_SIDE_PORTS)] } {
  source [file join [file dirname [info script]] clock_sides.tcl]
}
detailed_placement
check_placement

# Hold the side buffers and gates where they were placed, so that the tree builder drives them
# there and makes no copies of them inside the macros' width
if { [info exists ::side_held] } {
  foreach inst $::side_held {
    $inst setPlacementStatus FIRM
  }
}
