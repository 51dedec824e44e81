# Floorplan and scan check of a utr layout

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result { ok name detail } {
  global failures
  if { $ok } {
    puts "CHECK pass $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Read a variable of a make file
proc make_value { file name } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp -line "^(?:export\\s+)?$name\\s*\\??=\\s*(.*)$" $text -> value] } {
    return ""
  }
  return [string trim $value]
}

# Outline
puts "CHECK: outline of [file tail $::env(CHECK_DEF)]"
set stream [open $::env(CHECK_DEF)]
regexp {DIEAREA\s+([^;]*);} [read $stream] -> points
close $stream
set die [lmap value [regexp -all -inline {\-?\d+} $points] { expr { $value } }]
set frozen [lmap value [make_value $::env(CHECK_OUTLINE) DIE_AREA] { expr { round($value * $dbu) } }]
set die_polygon {}
foreach { x y } $die {
  lappend die_polygon [list $x $y]
}
set frozen_polygon {}
foreach { x y } $frozen {
  lappend frozen_polygon [list $x $y]
}
result [expr { [lsort $die_polygon] eq [lsort $frozen_polygon] }] outline "die [llength $die_polygon] vertices, frozen outline [llength $frozen_polygon]"
set width 0
set height 0
foreach { x y } $die {
  set width [expr { max($width, $x) }]
  set height [expr { max($height, $y) }]
}
foreach { x y } $die {
  if { $x > 0 && $x < $width && $y > 0 && $y < $height } {
    set corner_x $x
    set corner_y $y
  }
}
if { ![info exists corner_x] } {
  result 0 notch "the die has no inner corner"
  exit 1
}
set notch [list 0 $corner_y $corner_x $height]
set aspect [expr { double($width) / $height }]
set share_x [expr { double($corner_x) / $width }]
set share_y [expr { double($height - $corner_y) / $height }]
result [expr { abs($aspect - 1.6) < 0.01 && abs($share_x - 0.4) < 0.005 && abs($share_y - 0.45) < 0.005 }] shape \
  [format "%s x %s um (%.3f:1), notch %s x %s um (%.3f W, %.3f H)" [um $width] [um $height] $aspect \
  [um $corner_x] [um [expr { $height - $corner_y }]] $share_x $share_y]

# Utilization of the L-shaped core, cells and macros over the core less the notch's share
set core [make_value $::env(CHECK_OUTLINE) CORE_AREA]
set core_x0 1e9
set core_y0 1e9
set core_x1 0
set core_y1 0
foreach { x y } $core {
  set core_x0 [expr { min($core_x0, round($x * $dbu)) }]
  set core_y0 [expr { min($core_y0, round($y * $dbu)) }]
  set core_x1 [expr { max($core_x1, round($x * $dbu)) }]
  set core_y1 [expr { max($core_y1, round($y * $dbu)) }]
}
foreach { x y } $core {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  if { $x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1 } {
    set inner_x $x
    set inner_y $y
  }
}
set core_area [expr { (double($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
  - double($inner_x - $core_x0) * ($core_y1 - $inner_y)) / $dbu / $dbu }]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *fill* [$master getName]] } {
    continue
  }
  set used [expr { $used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set utilization [expr { 100.0 * $used / $core_area }]
# The outline gives 52% at synthesis; the placer's buffers and the clock tree add to it later.
# A derivative on a smaller outline gives its own window in CHECK_UTILIZATION.
lassign [expr { [info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : "50 65" }] low_use high_use
result [expr { $utilization >= $low_use && $utilization <= $high_use }] utilization \
  [format "%.1f%% of the L-shaped core (%.0f of %.0f um2), allowed %s to %s%%" $utilization $used $core_area \
    $low_use $high_use]

# Nothing in the notch
puts "CHECK: notch keep-out"
set inside {}
foreach inst [$block getInsts] {
  if { [overlap [box [$inst getBBox]] $notch] } {
    lappend inside [$inst getName]
  }
}
result [expr { [llength $inside] == 0 }] "notch cells" "[llength $inside] instances in the notch [lrange $inside 0 4]"
set rows 0
foreach row [$block getRows] {
  if { [overlap [box [$row getBBox]] $notch] } {
    incr rows
  }
}
result [expr { $rows == 0 }] "notch rows" "$rows rows in the notch"
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [overlap [box $shape] $notch] } {
        incr wires
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    foreach shape [$wire getShapes] {
      if { [overlap [box $shape] $notch] } {
        incr wires
      }
    }
  }
}
result [expr { $wires == 0 }] "notch wires" "$wires grid or signal shapes in the notch"

# Pins on their edges
puts "CHECK: pin sides"
proc pin_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes [list [[$shape getTechLayer] getName] {*}[box $shape]]
    }
  }
  return $boxes
}
set sides {
  notch_north {smp0_* smp1_*}
  notch_west {smp2_* smp3_* sample_clk}
  south {gnt_* csr_* core_clk reg_clk *_rst_n scan_en test_mode scan_in* scan_out*}
  east {dmd_*}
}
set near [expr { $width / 4 }]
dict for { side patterns } $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set match 1
      }
    }
    if { !$match } {
      continue
    }
    incr count
    set boxes [pin_boxes $bterm]
    if { [llength $boxes] == 0 } {
      lappend wrong "$name (no pin)"
      continue
    }
    foreach shape $boxes {
      lassign $shape layer x0 y0 x1 y1
      switch $side {
        notch_north { set ok [expr { $y1 == $corner_y && $x1 <= $corner_x && $corner_x - $x0 <= $near }] }
        notch_west { set ok [expr { $x0 == $corner_x && $y0 >= $corner_y }] }
        south { set ok [expr { $y0 == 0 && $x0 >= $corner_x }] }
        east { set ok [expr { $x1 == $width }] }
      }
      if { !$ok || $layer ni {Metal2 Metal3 Metal4 Metal5} } {
        lappend wrong "$name ($layer [um $x0] [um $y0])"
      }
    }
  }
  result [expr { $count > 0 && [llength $wrong] == 0 }] "pins $side" "$count ports, [llength $wrong] off their edge [lrange $wrong 0 3]"
}
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [llength [pin_boxes $bterm]] == 0 } {
    lappend missing [$bterm getName]
  }
}
result [expr { [llength $missing] == 0 }] "pins placed" "[llength $missing] ports without a pin [lrange $missing 0 4]"

# Macros: place, orientation and the edge their pins face
puts "CHECK: macros"
proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}
set buffer RM_IHPSG13_2P_256x32_c2_bm_bist
array set macro [list B0 [find_macro $buffer {u_buffer0\M}] B1 [find_macro $buffer {u_buffer1\M}] \
  B2 [find_macro $buffer {u_buffer2\M}] B3 [find_macro $buffer {u_buffer3\M}] \
  T [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_timing_table\M}] \
  C0 [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_coef\M.*c0\M}] \
  C1 [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_coef\M.*c1\M}]]
set blocks 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr blocks
  }
}
set found [llength [concat {*}[lmap name [array names macro] { set macro($name) }]]]
result [expr { $found == 7 && $blocks == 7 }] "macros found" "$found of 7 by master and hierarchy, $blocks blocks in all"
if { $found != 7 } {
  puts "CHECK: $failures failures"
  exit 1
}

# The side of a macro that its signal pins lie on
proc pin_side { inst } {
  set bbox [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr { $sum + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  set middle [expr { $sum / $count }]
  return [expr { $middle < ([$bbox yMin] + [$bbox yMax]) / 2.0 ? "south" : "north" }]
}

set grid [expr { round(0.005 * $dbu) }]
set boxes {}
foreach name [lsort [array names macro]] {
  set inst $macro($name)
  set bbox [box [$inst getBBox]]
  lassign $bbox x0 y0 x1 y1
  set orient [$inst getOrient]
  set ok [expr { $orient in {R0 MX MY R180} && $x0 % $grid == 0 && $y0 % $grid == 0 \
    && [$inst getPlacementStatus] in {FIRM LOCKED FIXED PLACED} \
    && $x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 && ![overlap $bbox $notch] }]
  set facing($name) [pin_side $inst]
  set place($name) $bbox
  result $ok "macro $name" "[$inst getName] $orient at ([um $x0] [um $y0]) to ([um $x1] [um $y1]), pins $facing($name)"
  foreach other $boxes {
    if { [overlap $bbox [lindex $other 1]] } {
      result 0 "macro $name" "overlaps [lindex $other 0]"
    }
  }
  lappend boxes [list $name $bbox]
}

# Where each macro stands and which way its pins face
set flush [expr { round(0.5 * $dbu) }]
proc edge { name index } {
  return [lindex $::place($name) $index]
}
# A derivative with a short south-west leg keeps the table flush south and east, by the grant port
set table_side [expr { [info exists ::env(CHECK_TABLE_SIDE)] ? $::env(CHECK_TABLE_SIDE) : "west" }]
if { $table_side eq "east" } {
  result [expr { [edge B0 0] >= $core_x0 && [edge B1 0] >= $core_x0 && [edge B0 2] <= $inner_x && [edge B1 2] <= $inner_x \
    && [edge B0 3] <= $inner_y && [edge B0 1] > [edge B1 3] && [edge B1 1] - $core_y0 <= $flush }] \
    "south-west leg" "B1 and B0 stacked from the bottom, under the notch"
  result [expr { $core_x1 - [edge T 2] <= $flush && [edge T 1] - $core_y0 <= $flush && [edge T 0] >= $inner_x }] \
    "timing table" "T flush south and east, right of the notch"
  set pairs {B0 B1 B2 B3 C0 C1}
} else {
  result [expr { [edge B0 0] - $core_x0 <= $flush && [edge B1 0] - $core_x0 <= $flush && [edge T 0] - $core_x0 <= $flush \
    && [edge B0 3] <= $inner_y && [edge B0 1] > [edge B1 3] && [edge B1 1] > [edge T 3] && [edge T 1] - $core_y0 <= $flush }] \
    "south-west leg" "T, B1 and B0 stacked from the bottom, flush west, under the notch"
  set pairs {B0 B1 B2 B3 C0 C1 B1 T}
}
result [expr { $facing(B0) eq "south" && $facing(B1) eq "north" }] "B0 and B1 face" "B0 pins $facing(B0), B1 pins $facing(B1)"
result [expr { $facing(T) eq "north" }] "T faces" "T pins $facing(T)"
result [expr { $core_x1 - [edge B2 2] <= $flush && $core_x1 - [edge B3 2] <= $flush && $core_y1 - [edge B2 3] <= $flush \
  && [edge B2 1] > [edge B3 3] && [edge B3 0] >= $inner_x }] \
  "north-east leg" "B2 flush north and east, B3 below it, right of the notch"
result [expr { $facing(B2) eq "south" && $facing(B3) eq "north" }] "B2 and B3 face" "B2 pins $facing(B2), B3 pins $facing(B3)"
result [expr { [edge C0 0] >= $inner_x && [edge C1 0] >= $inner_x && [edge C0 1] > [edge C1 3] \
  && [edge C0 1] > $inner_y && [edge C1 3] < $inner_y && [edge B3 1] > [edge C0 3] }] \
  "coefficient macros" "C0 above and C1 below the band at the inner corner, east of it"
result [expr { $facing(C0) eq "south" && $facing(C1) eq "north" }] "C0 and C1 face" "C0 pins $facing(C0), C1 pins $facing(C1)"
foreach { upper lower } $pairs {
  set channel [expr { [edge $upper 1] - [edge $lower 3] }]
  result [expr { $channel >= round(40 * $dbu) }] "channel $upper $lower" "[um $channel] um, at least 40"
}

# Every supply pin of every macro crossed by a Metal5 strap of its net, with a via down to it
puts "CHECK: macro supply pins"
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  set vias($net_name) {}
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    result 0 "supply $net_name" "no net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [$shape getBlockVia]
        if { $via eq "NULL" } {
          set via [$shape getTechVia]
        }
        if { [[$via getBottomLayer] getName] eq "Metal4" } {
          lappend vias($net_name) [box $shape]
        }
      } elseif { [[$shape getTechLayer] getName] eq "Metal5" } {
        lappend straps($net_name) [box $shape]
      } elseif { [[$shape getTechLayer] getName] eq "TopMetal2" } {
        result 0 "supply $net_name" "a shape on TopMetal2"
      }
    }
  }
}
foreach name [lsort [array names macro]] {
  set inst $macro($name)
  set master [$inst getMaster]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set orient [$inst getOrient]
  set pins 0
  set bare {}
  set thin {}
  foreach mterm [$master getMTerms] {
    set net_name [expr { [$mterm getSigType] eq "GROUND" ? "VSS" : "VDD" }]
    if { [$mterm getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] ne "Metal4" } {
          continue
        }
        lassign [box $shape] px0 py0 px1 py1
        set w [$master getWidth]
        set h [$master getHeight]
        switch $orient {
          R0 { set pin [list [expr { $x0 + $px0 }] [expr { $y0 + $py0 }] [expr { $x0 + $px1 }] [expr { $y0 + $py1 }]] }
          MX { set pin [list [expr { $x0 + $px0 }] [expr { $y0 + $h - $py1 }] [expr { $x0 + $px1 }] [expr { $y0 + $h - $py0 }]] }
          MY { set pin [list [expr { $x0 + $w - $px1 }] [expr { $y0 + $py0 }] [expr { $x0 + $w - $px0 }] [expr { $y0 + $py1 }]] }
          R180 { set pin [list [expr { $x0 + $w - $px1 }] [expr { $y0 + $h - $py1 }] [expr { $x0 + $w - $px0 }] [expr { $y0 + $h - $py0 }]] }
        }
        incr pins
        set crossing 0
        foreach strap $straps($net_name) {
          if { ![overlap $strap $pin] } {
            continue
          }
          foreach via $vias($net_name) {
            if { [overlap $via $pin] && [overlap $via $strap] } {
              incr crossing
              break
            }
          }
        }
        if { $crossing == 0 } {
          lappend bare "[$mterm getName]@[um [lindex $pin 0]]"
        }
        if { [$mterm getName] eq "VDDARRAY!" && $crossing < 2 } {
          lappend thin "[$mterm getName]@[um [lindex $pin 0]]"
        }
      }
    }
  }
  result [expr { $pins > 0 && [llength $bare] == 0 && [llength $thin] == 0 }] "supply $name" \
    "$pins Metal4 supply pins, [llength $bare] not crossed, [llength $thin] VDDARRAY! pins with under two straps [lrange [concat $bare $thin] 0 3]"
}

# Scan chains from scan_in[n] to scan_out[n]
puts "CHECK: scan chains"
proc next_scan_pin { net } {
  set todo [list $net]
  set seen {}
  while { [llength $todo] } {
    set todo [lassign $todo net]
    if { $net eq "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" } {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [llength [input_pins $inst]] == 1 && [[$inst getMaster] findMTerm CLK] eq "NULL" } {
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } {
            lappend todo [$pin getNet]
          }
        }
      }
    }
  }
  return NULL
}

set expected {core_clk core_clk core_clk core_clk core_clk core_clk sample_clk reg_clk}
set stitched 0
for { set index 0 } { $index < 8 } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" } {
    result 0 "chain $index" "no port scan_in\[$index\]"
    continue
  }
  set flops {}
  set clocks {}
  set pin [next_scan_pin [$scan_in getNet]]
  while { $pin ne "NULL" && [string match *dbITerm* $pin] && [llength $flops] < 100000 } {
    set inst [$pin getInst]
    lappend flops $inst
    dict incr clocks [source_port [$inst findITerm CLK]]
    set pin [next_scan_pin [[$inst findITerm Q] getNet]]
  }
  set ends [expr { $pin ne "NULL" && [string match *dbBTerm* $pin] ? [$pin getName] : "nothing" }]
  set last [lindex $flops end]
  set ok [expr { $ends eq "scan_out\[$index\]" && [dict keys $clocks] eq [list [lindex $expected $index]] \
    && [llength $flops] > 0 && ![is_first_stage $last] }]
  result $ok "chain $index" "[llength $flops] flops on [dict keys $clocks], ends at $ends after [expr { $last eq {} ? {none} : [$last getName] }]"
  incr stitched [llength $flops]
}

# Every flop a scan flop on a chain, its scan enable from scan_en. The spare flops stay off
# the chains with their inputs tied, until an ECO uses one.
set flops 0
set spare_flops 0
set plain {}
set enables {}
set fanout 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL" } {
    continue
  }
  if { [string match "spare_c*" [$inst getName]] } {
    incr spare_flops
    continue
  }
  incr flops
  if { [$master getName] ne "sg13g2_sdfrbpq_1" && ![is_scan_flop $inst] } {
    lappend plain [$inst getName]
    continue
  }
  if { [source_port [$inst findITerm SCE]] ne "scan_en" } {
    lappend enables [$inst getName]
  }
  set net [[$inst findITerm SCE] getNet]
  if { $net ne "NULL" } {
    set fanout [expr { max($fanout, [llength [$net getITerms]] - 1) }]
  }
}
result [expr { [llength $plain] == 0 && $stitched == $flops }] "scan flops" \
  "$flops flops, $stitched on chains, $spare_flops spare flops off the chains, [llength $plain] without scan [lrange $plain 0 3]"
result [expr { [llength $enables] == 0 }] "scan enable" \
  "[llength $enables] flops whose SCE is not reached from scan_en, largest SCE net fanout $fanout"

# Routing layers of the settings and of the layout
puts "CHECK: routing layers"
set low [make_value $::env(CHECK_CONFIG) MIN_ROUTING_LAYER]
set high [make_value $::env(CHECK_CONFIG) MAX_ROUTING_LAYER]
result [expr { $low eq "Metal2" && $high eq "Metal5" }] "routing settings" "signals from $low to $high"
set above {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2} } {
      lappend above [$net getName]
      break
    }
  }
}
result [expr { [llength $above] == 0 }] "signal layers" "[llength $above] signal nets above Metal5"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach shape [pin_boxes $bterm] {
      lappend supply_pins [lindex $shape 0]
    }
  }
}
result [expr { [llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1" }] "supply pins" \
  "[llength $supply_pins] supply pin shapes on [lsort -unique $supply_pins]"

puts "CHECK: $failures failures"
exit [expr { $failures > 0 }]
