# Clock sinks grouped by macro side

# Over a macro only Metal5 is free, and it runs east to west, so a clock net with loads above
# and below a macro within its width is routed round the macro's end, which the tree builder
# does not see. Before the tree is built, the loads of such a net are grouped by their side of
# every macro that parts them. Each group gets a buffer, or a copy of its gate, in the free
# column between the macro stacks, from where the tree reaches it without crossing a macro.
set ::block [ord::get_db_block]
set ::core [$::block getCoreArea]
set ::side_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::side_count 0
set ::side_held {}

set ::side_macros {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::side_macros $inst
  }
}

# Find the free column, the widest gap between the macros' spans in x inside the core
set spans [lsort -integer -index 0 [lmap macro $::side_macros { list [[$macro getBBox] xMin] [[$macro getBBox] xMax] }]]
set reach [$::core xMin]
set widest 0
foreach span $spans {
  lassign $span low high
  if { $low - $reach > $widest && $reach > [$::core xMin] } {
    set widest [expr { $low - $reach }]
    set ::side_column [expr { ($low + $reach) / 2 }]
  }
  set reach [expr { max($reach, $high) }]
}
if { $widest == 0 } {
  puts "CTS: error, no free column between the macros"
  exit 1
}
puts [format "CTS: free column at x = %.2f um, %.2f um wide" [expr { $::side_column / 1000.0 }] [expr { $widest / 1000.0 }]]

proc side_point { term } {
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

proc side_median { values } {
  set values [lsort -integer $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

# Side of a macro that a load lies on within its width: above, below or none. A macro's own
# clock pin counts on the side of the edge that it stands on.
proc side_of { macro term } {
  set box [$macro getBBox]
  lassign [side_point $term] x y
  if { $x <= [$box xMin] || $x >= [$box xMax] } {
    return none
  }
  return [expr { 2 * $y >= [$box yMin] + [$box yMax] ? "above" : "below" }]
}

proc side_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return ""
}

proc side_place { inst y } {
  $inst setLocation [expr { $::side_column - [[$inst getMaster] getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  lappend ::side_held $inst
}

# Move a group of loads behind a new buffer in the free column
proc side_buffer { net terms } {
  incr ::side_count
  set name "clock_side_$::side_count"
  set buffer [odb::dbInst_create $::block $::side_master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  foreach term $terms {
    $term disconnect
    $term connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach pin {VDD VSS} {
    set supply [$::block findNet $pin]
    if { $supply ne "NULL" } {
      [$buffer findITerm $pin] connect $supply
    }
  }
  side_place $buffer [side_median [lmap term $terms { lindex [side_point $term] 1 }]]
  return $output
}

# Move a group of loads behind a copy of their gate in the free column
proc side_clone { gate terms } {
  incr ::side_count
  set name "clock_gate_side_$::side_count"
  set master [$gate getMaster]
  set clone [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  foreach term [$gate getITerms] {
    set pin [[$term getMTerm] getName]
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      [$clone findITerm $pin] connect [$term getNet]
    } elseif { [$term isOutputSignal] } {
      [$clone findITerm $pin] connect $output
    }
  }
  foreach pin {VDD VSS} {
    set supply [$::block findNet $pin]
    if { $supply ne "NULL" } {
      [$clone findITerm $pin] connect $supply
    }
  }
  foreach term $terms {
    $term disconnect
    $term connect $output
  }
  side_place $clone [side_median [lmap term $terms { lindex [side_point $term] 1 }]]
  return $output
}

# Group a net's loads by their sides of the macros that part them
proc side_group { net } {
  set terms [lsearch -all -inline -not [lmap term [$net getITerms] { expr { [$term isInputSignal] ? $term : "" } }] ""]
  set parting {}
  foreach macro $::side_macros {
    set sides [lmap term $terms { side_of $macro $term }]
    if { [lsearch $sides above] >= 0 && [lsearch $sides below] >= 0 } {
      lappend parting $macro
    }
  }
  if { [llength $parting] == 0 } {
    return
  }
  set groups [dict create]
  foreach term $terms {
    set key [lmap macro $parting { side_of $macro $term }]
    if { [lsearch -not $key none] >= 0 } {
      dict lappend groups $key $term
    }
  }

  # Under a gate the largest group stays with the gate, which moves into the column, and each
  # other group gets a copy of the gate there, every copy on the gate's own input nets. Under
  # a port every group gets a buffer in the column.
  set driver [side_driver $net]
  set keys [lsort -decreasing -command [list side_larger $groups] [dict keys $groups]]
  if { $driver ne "" } {
    set kept [lindex $keys 0]
    set keys [lrange $keys 1 end]
    side_place $driver [side_median [lmap term [dict get $groups $kept] { lindex [side_point $term] 1 }]]
    puts "CTS: [llength [dict get $groups $kept]] loads of [$net getName] ($kept) stay with [$driver getName]"
  }
  foreach key $keys {
    set group [dict get $groups $key]
    if { $driver ne "" } {
      set output [side_clone $driver $group]
    } else {
      set output [side_buffer $net $group]
    }
    puts "CTS: [llength $group] loads of [$net getName] ($key) moved to [$output getName]"
  }
}

proc side_larger { groups left right } {
  return [expr { [llength [dict get $groups $left]] - [llength [dict get $groups $right]] }]
}

# Gates go first, so that the ports' nets see them at their new places
set side_nets {}
foreach inst [$::block getInsts] {
  if { [string match "*lgcp*" [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net ne "NULL" } {
      lappend side_nets $net
    }
  }
}
foreach name $::env(UTR_CLOCK_SIDE_PORTS) {
  lappend side_nets [[$::block findBTerm $name] getNet]
}
foreach net $side_nets {
  side_group $net
}
puts "CTS: $::side_count buffers and gate copies group clock loads by macro side"
