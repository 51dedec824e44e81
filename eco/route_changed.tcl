# Routing of the changed nets of a metal-only ECO

set start [clock seconds]
set work $::env(ECO_WORK)
set bottom_layer [expr { [info exists ::env(ECO_BOTTOM_LAYER)] ? $::env(ECO_BOTTOM_LAYER) : "Metal2" }]
set top_layer [expr { [info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal3" }]
file mkdir $work

# Cut the wires at the pins that the changed nets lost
set scripts [file dirname [file normalize [info script]]]
set python [expr { [info exists ::env(ECO_PYTHON)] ? $::env(ECO_PYTHON) : "python3" }]
set lef_options {}
foreach lef $::env(ECO_LEFS) {
  lappend lef_options --lef $lef
}
set cut_def $work/route_changed_cut.def
if { [catch { exec $python $scripts/cut_pins.py $::env(ECO_PATCHED_DEF) $::env(ECO_CHANGED_NETS) $cut_def \
                {*}$lef_options --cut-list $work/route_changed_cut.txt \
                --extend-list $work/route_changed_extend.txt 2>@1 } message] } {
  puts $message
  puts "ECO: FAIL cut of the wires at the lost pins"
  exit 1
}
puts $message

# Read the kit and the cut layout
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $cut_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the changed nets with the pins they gained, and the old pins that each net with wires
# is extended from. A net with new pins and no wires is routed whole, and one that only lost
# pins and stays in one piece is held.
set starts [dict create]
set stream [open $work/route_changed_extend.txt]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] > 1 } {
    dict set starts [lindex $words 0] [lrange $words 1 end]
  }
}
close $stream
set changed [dict create]
set extended [dict create]
set removed 0
set held_changed 0
set stream [open $::env(ECO_CHANGED_NETS)]
foreach line [split [read $stream] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 || [string index [lindex $words 0] 0] eq "#" } {
    continue
  }
  set name [lindex $words 0]
  set gains {}
  foreach word [lrange $words 1 end] {
    if { [string index $word 0] eq "+" } {
      lappend gains [string range $word 1 end]
    }
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    incr removed
    continue
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    puts "ECO: FAIL changed net $name is a supply or special net"
    exit 1
  }
  if { [dict exists $starts $name] } {
    if { [$net getWire] eq "NULL" } {
      puts "ECO: FAIL net $name is to be extended and has no wires"
      exit 1
    }
    dict set extended $name [list $gains [dict get $starts $name]]
  } elseif { [llength $gains] == 0 } {
    incr held_changed
    continue
  } elseif { [$net getWire] ne "NULL" } {
    puts "ECO: FAIL net $name gains pins and has wires, but no old pin to extend from"
    exit 1
  }
  dict set changed $name $net
}
close $stream
if { [dict size $changed] == 0 } {
  puts "ECO: FAIL no changed nets to route in $::env(ECO_CHANGED_NETS)"
  exit 1
}
puts "ECO: [dict size $changed] changed nets to route on $bottom_layer to $top_layer,\
  [dict size $extended] of them kept and extended, $held_changed only cut, $removed removed"

# Turn every other net into special wiring, shape by shape. The router moves regular wires
# that are in its way, clock trunks and FIXED or dont_touch nets too, but never special ones.
if { [info commands odb::dbWireShapeItr] eq "" } {
  puts "ECO: FAIL this router has no odb::dbWireShapeItr, which the held wires are copied with"
  exit 1
}

# Copy the wires of a net into special wiring of the same net, shape by shape
proc hold_wire { net { open_boxes {} } } {
  global shape shapes
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [$shape getBox]
    set open 0
    foreach pin $open_boxes {
      if { [on_pin $shape $box $pin] } {
        set open 1
      }
    }
    if { $open } {
      continue
    }
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr { [$box xMin] - [$origin xMin] }]
      set y [expr { [$box yMin] - [$origin yMin] }]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# A Metal1 shape or a Via1 that lies on a pin
proc on_pin { shape box pin } {
  if { [$shape isVia] } {
    set via [$shape getTechVia]
    if { $via eq "NULL" } {
      set via [$shape getVia]
    }
    set layer [$via getBottomLayer]
  } else {
    set layer [$shape getTechLayer]
  }
  if { [$layer getRoutingLevel] != 1 } {
    return 0
  }
  return [expr { [$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
                 && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin] }]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  lappend held_nets $net
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring, $held_shapes shapes, [expr { [clock seconds] - $start }] s"

# Keep the old wires of an extended net as fixed shapes of its own, and leave it only its new
# pins and one old pin of each part of its wires, so that the router adds just the branches
# that are missing. The old vias on those old pins are left out, or the router finds them shut;
# the splice drops a new via that lands on an old one.
set detached [dict create]
dict for {name pair} $extended {
  lassign $pair gains anchors
  set net [dict get $changed $name]
  set kept_terms {}
  set open_boxes {}
  set others {}
  foreach term [$net getITerms] {
    set full "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if { $full in $gains } {
      lappend kept_terms $term
    } elseif { $full in $anchors } {
      lappend kept_terms $term
      lappend open_boxes [$term getBBox]
    } else {
      lappend others $term
    }
  }
  if { [llength $kept_terms] != [llength $gains] + [llength $anchors] } {
    puts "ECO: FAIL net $name lacks some of the pins it is extended to or from"
    exit 1
  }
  foreach term $others {
    $term disconnect
  }
  dict set detached $name $others
  set count [hold_wire $net $open_boxes]
  puts "ECO: $name keeps $count shapes and is extended from [join $anchors {, }] to [llength $gains] new pins"
}

# Read the violations of a router report, each as its type, sources and box
proc read_violations { report } {
  if { ![file exists $report] } {
    puts "ECO: FAIL the router wrote no violation report $report"
    exit 1
  }
  set stream [open $report]
  set violations {}
  set current {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*violation type:\s*(.*)$} $line -> type] } {
      if { $current ne "" } {
        lappend violations $current
      }
      set current [list $type]
    } elseif { [regexp {^\s*(srcs:.*|bbox.*)$} $line -> text] } {
      lappend current [string trim $text]
    }
  }
  if { $current ne "" } {
    lappend violations $current
  }
  close $stream
  return $violations
}

# Check the patched layout as it stands, so that violations it brings along are known
set before_report $work/route_changed_before.rpt
file delete -force $before_report
drt::check_drc -output_file $before_report
set violations_before [read_violations $before_report]
puts "ECO: router violations before routing [llength $violations_before], [expr { [clock seconds] - $start }] s"

# Route the changed nets globally on the lower layers
set_routing_layers -signal $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.4
global_route -allow_congestion -guide_file $work/route_changed.guide -verbose
puts "ECO: global route done, [expr { [clock seconds] - $start }] s"

# Route them in detail; ECO_ROUTE_ARGS holds the router's own options, such as a cure of
# antennas by metal alone, because a metal-only change can't take a diode
set drc_report $work/route_changed_drc.rpt
file delete -force $drc_report
set route_args [expr { [info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : "" }]
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1 {*}$route_args
puts "ECO: detailed route done, [expr { [clock seconds] - $start }] s"

# Count the violations that routing added. Those found before include shorts between the old
# wires of an extended net and its pins that are detached for routing; they stay as they were,
# and the final layout is checked whole later.
set violations_after [read_violations $drc_report]
set seen [dict create]
foreach violation $violations_before {
  dict incr seen $violation
}
set violations 0
foreach violation $violations_after {
  if { [dict exists $seen $violation] && [dict get $seen $violation] > 0 } {
    dict incr seen $violation -1
  } else {
    incr violations
    puts "ECO: new violation [join $violation {, }]"
  }
}
puts "ECO: router violations $violations new ([llength $violations_after] left in all,\
  [llength $violations_before] before routing)"

# Check the antennas of the nets routed whole. An extended net lacks its old wires and most of
# its pins here, so it is checked in the final layout.
set antenna_nets 0
set whole 0
foreach name [dict keys $changed] {
  if { [dict exists $extended $name] } {
    continue
  }
  incr whole
  if { [check_antennas -net $name] > 0 } {
    incr antenna_nets
    puts "ECO: antenna violation on $name"
  }
}
puts "ECO: check_antennas on $whole nets routed whole: $antenna_nets with violations"

# Measure the new wires by layer and check that they stay low and reach every pin
set allowed {}
set inside 0
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1 } {
    set inside 1
  }
  if { $inside } {
    lappend allowed [$layer getName]
  }
  if { [$layer getName] eq $top_layer } {
    break
  }
}
set wire_length [dict create]
set via_count [dict create]
set high_layers 0
set unrouted 0
set open_pins 0
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts "ECO: unrouted net $name"
    incr unrouted
    continue
  }
  set boxes {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set box [$shape getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box_shape [$via getBoxes] {
        set layer [$box_shape getTechLayer]
        if { $layer ne "NULL" && [$layer getType] eq "CUT" } {
          lappend layers [$layer getName]
          dict incr via_count [$layer getName]
          break
        }
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
      set width [expr { min([$shape getDX], [$shape getDY]) }]
      dict incr wire_length [lindex $layers 0] [expr { max([$shape getDX], [$shape getDY]) - $width }]
    }
    foreach layer $layers {
      if { $layer ni $allowed } {
        puts "ECO: net $name has a shape on $layer"
        incr high_layers
      }
    }
  }
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set pin [$term getBBox]
    set reached 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin] } {
        set reached 1
        break
      }
    }
    if { !$reached } {
      puts "ECO: net $name leaves a pin unreached ([$term getName])"
      incr open_pins
    }
  }
}
set units [$block getDbUnitsPerMicron]
foreach layer $allowed {
  if { [dict exists $wire_length $layer] } {
    puts [format "ECO: %-8s wire %8.1f um" $layer [expr { [dict get $wire_length $layer] / double($units) }]]
  } elseif { [dict exists $via_count $layer] } {
    puts [format "ECO: %-8s vias %6d" $layer [dict get $via_count $layer]]
  }
}
puts "ECO: $unrouted unrouted nets, $open_pins unreached pins, $high_layers shapes outside $bottom_layer to $top_layer"

# Give the extended nets their other pins back
dict for {name terms} $detached {
  set net [dict get $changed $name]
  foreach term $terms {
    $term connect $net
  }
}

# Write the routed nets and splice them into the cut layout: a net routed whole replaces its
# statement, and an extended one gets its new wires after its old ones. The held nets go without
# wires, because their patches can't be written as special paths (ODB-0465) and the splice
# takes them from the cut layout.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
set routed_list $work/route_changed_routed.txt
set stream [open $routed_list w]
dict for {name net} $changed {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  puts $stream "$name [expr { [dict exists $extended $name] ? "extended" : "whole" }]"
}
close $stream
write_def $work/route_changed_scratch.def
if { [catch { exec $python $scripts/splice_def.py $cut_def $work/route_changed_scratch.def \
                $routed_list $::env(ECO_OUT_DEF) {*}$lef_options 2>@1 } message] } {
  puts $message
  puts "ECO: FAIL splice of the routed nets"
  exit 1
}
puts $message

# Compare the result with the start layout, net by net, if one is given
set base_def [expr { [info exists ::env(ECO_BASE_DEF)] ? $::env(ECO_BASE_DEF) : $::env(ECO_PATCHED_DEF) }]
set compared [catch { exec $python $scripts/compare_def.py $base_def $::env(ECO_OUT_DEF) \
  {*}$lef_options --changed $::env(ECO_CHANGED_NETS) --allowed [join $allowed ,] 2>@1 } message]
puts $message

set failures {}
if { $compared } {
  lappend failures "the comparison with the patched layout"
}
if { $violations > 0 } {
  lappend failures "$violations router violations"
}
if { $antenna_nets > 0 } {
  lappend failures "$antenna_nets nets with antenna violations"
}
if { $unrouted + $open_pins + $high_layers > 0 } {
  lappend failures "$unrouted unrouted nets, $open_pins unreached pins, $high_layers high shapes"
}
puts "ECO: run time [expr { [clock seconds] - $start }] s"
if { [llength $failures] > 0 } {
  puts "ECO: FAIL [join $failures {, }]"
  exit 1
}
puts "ECO: PASS [dict size $changed] nets routed on [join $allowed {, }], every other net unchanged"
