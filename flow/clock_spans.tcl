# Clock net routes against their pin spans

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set unit [expr { double([$block getDbUnitsPerMicron]) }]

# Walk every clock from its port through buffers, inverters and gates
set nets {}
set queue {}
foreach name $::env(FLOW_CLOCK_PORTS) {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    puts "SPANS: error, no clock port $name"
    exit 1
  }
  lappend queue [$port getNet]
}
set seen [dict create]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  lappend nets $net
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set cell [[[$term getInst] getMaster] getName]
    if { ![string match "*buf*" $cell] && ![string match "*inv*" $cell] && ![string match "*lgcp*" $cell] } {
      continue
    }
    foreach output [[$term getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Length of a net's global route: each guide counts its long side, less one gcell where it
# meets the next guide
proc guide_length { net unit } {
  set total 0.0
  set count 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set long [expr { max($width, $height) }]
    set short [expr { min($width, $height) }]
    set total [expr { $total + $long - $short }]
    incr count
  }
  return [list [expr { $total / $unit }] $count]
}

# Pin locations, then the route's length against the half perimeter of the pins' box
set source $::env(FLOW_ROUTES)
set out [open $::env(FLOW_OUT) w]
puts $out "net\tpins\tspan_um\trouted_um\tratio\tmacro_between"
set over 0
set round 0
set counted 0
foreach net $nets {
  set points {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] ok x y
    if { !$ok } {
      set box [[$term getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend points [list $x $y]
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      break
    }
  }
  if { [llength $points] < 2 } {
    continue
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set xlow [tcl::mathfunc::min {*}$xs]
  set xhigh [tcl::mathfunc::max {*}$xs]
  set ylow [tcl::mathfunc::min {*}$ys]
  set yhigh [tcl::mathfunc::max {*}$ys]
  set span [expr { ($xhigh - $xlow + $yhigh - $ylow) / $unit }]

  if { $source eq "detailed" } {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      puts "SPANS: error, clock net [$net getName] has no detailed route"
      exit 1
    }
    set routed [expr { [$wire getLength] / $unit }]
  } else {
    lassign [guide_length $net $unit] routed guides
    if { $guides == 0 } {
      puts "SPANS: error, clock net [$net getName] has no global route"
      exit 1
    }
  }
  incr counted

  # A macro lies between the pins when pins stand above and below it within its width. A
  # macro's own pin counts on the side of the edge that it stands on.
  set between {}
  foreach macro $macros {
    set box [$macro getBBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { [$box xMax] <= $xlow || [$box xMin] >= $xhigh } {
      continue
    }
    set above 0
    set below 0
    foreach point $points {
      lassign $point x y
      if { $x <= [$box xMin] || $x >= [$box xMax] } {
        continue
      }
      if { $y >= $middle } {
        set above 1
      } else {
        set below 1
      }
    }
    if { $above && $below } {
      lappend between [$macro getName]
    }
  }

  set ratio [expr { $span > 0 ? $routed / $span : 0.0 }]
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%.2f\t%s" [$net getName] [llength $points] $span $routed $ratio \
    [expr { [llength $between] ? [join $between ,] : "-" }]]
  if { $ratio > 2.0 } {
    incr over
    if { [llength $between] } {
      incr round
      puts [format "SPANS: %s routed %.0f um over a span of %.0f um (%.2f times), round %s" \
        [$net getName] $routed $span $ratio [join $between ,]]
    }
  }
}
close $out
if { $counted == 0 } {
  puts "SPANS: error, no clock net found"
  exit 1
}
puts "SPANS: $source routes of $counted clock nets, $over over twice their span, $round of them round a macro"
if { $round > 0 } {
  puts "SPANS: FAIL $round clock nets go round a macro over twice their span"
  exit 1
}
puts "SPANS: PASS no clock net goes round a macro over twice its span"
