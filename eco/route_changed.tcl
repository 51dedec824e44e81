# Routing of the changed nets of a metal-only ECO

set start [clock seconds]
set work $::env(ECO_WORK)
set bottom_layer [expr { [info exists ::env(ECO_BOTTOM_LAYER)] ? $::env(ECO_BOTTOM_LAYER) : "Metal2" }]
set top_layer [expr { [info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal3" }]
file mkdir $work

# Read the kit and the patched layout
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the changed nets, which the patch leaves without wires
set changed [dict create]
set stream [open $::env(ECO_CHANGED_NETS)]
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if { $name eq "" || [string index $name 0] eq "#" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "ECO: FAIL changed net $name is not in the layout"
    exit 1
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    puts "ECO: FAIL changed net $name is a supply or special net"
    exit 1
  }
  if { [$net getWire] ne "NULL" } {
    puts "ECO: changed net $name still has wires, which are removed"
    odb::dbWire_destroy [$net getWire]
  }
  dict set changed $name $net
}
close $stream
if { [dict size $changed] == 0 } {
  puts "ECO: FAIL no changed nets in $::env(ECO_CHANGED_NETS)"
  exit 1
}
puts "ECO: [dict size $changed] changed nets to route on $bottom_layer to $top_layer"

# Turn every other net into special wiring, shape by shape. The router moves regular wires
# that are in its way, clock trunks and FIXED or dont_touch nets too, but never special ones.
if { [info commands odb::dbWireShapeItr] eq "" } {
  puts "ECO: FAIL this router has no odb::dbWireShapeItr, which the held wires are copied with"
  exit 1
}
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  lappend held_nets $net
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      set box [$shape getBox]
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
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring, $held_shapes shapes, [expr { [clock seconds] - $start }] s"

# Count the violations in a router report, and those that touch a changed net
proc count_violations { report changed } {
  if { ![file exists $report] } {
    puts "ECO: FAIL the router wrote no violation report $report"
    exit 1
  }
  set stream [open $report]
  set total 0
  set touching 0
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*violation type:} $line] } {
      incr total
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match "net:*" $source] && [dict exists $changed [string range $source 4 end]] } {
          incr touching
          break
        }
      }
    }
  }
  close $stream
  return [list $total $touching]
}

# Check the patched layout as it stands, so that violations it brings along are known
set before_report $work/route_changed_before.rpt
file delete -force $before_report
drt::check_drc -output_file $before_report
lassign [count_violations $before_report $changed] violations_before _
puts "ECO: router violations before routing $violations_before, [expr { [clock seconds] - $start }] s"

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

# Count the violations left, apart from those the patched layout had already
lassign [count_violations $drc_report $changed] violations_after touching
set violations [expr { max($touching, $violations_after - $violations_before) }]
puts "ECO: router violations $violations ($violations_after left in all, $violations_before before routing,\
  $touching on changed nets)"

# Check the antennas of the changed nets
set antenna_nets 0
foreach name [dict keys $changed] {
  if { [check_antennas -net $name] > 0 } {
    incr antenna_nets
    puts "ECO: antenna violation on $name"
  }
}
puts "ECO: check_antennas on [dict size $changed] changed nets: $antenna_nets with violations"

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

# Write the routed nets and splice them into the patched layout. The held nets go without
# wires, because their patches can't be written as special paths (ODB-0465) and the splice
# takes them from the patched layout.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $work/route_changed_scratch.def
set scripts [file dirname [file normalize [info script]]]
set python [expr { [info exists ::env(ECO_PYTHON)] ? $::env(ECO_PYTHON) : "python3" }]
if { [catch { exec $python $scripts/splice_def.py $::env(ECO_PATCHED_DEF) $work/route_changed_scratch.def \
                $::env(ECO_CHANGED_NETS) $::env(ECO_OUT_DEF) 2>@1 } message] } {
  puts $message
  puts "ECO: FAIL splice of the routed nets"
  exit 1
}
puts $message

# Compare the result with the patched layout, net by net
set lef_options {}
foreach lef $::env(ECO_LEFS) {
  lappend lef_options --lef $lef
}
set compared [catch { exec $python $scripts/compare_def.py $::env(ECO_PATCHED_DEF) $::env(ECO_OUT_DEF) \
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
