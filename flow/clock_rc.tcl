# Clock net resistance by layer and by via

# Read the layout from its database, or from the LEFs and a DEF as the sign-off does
if { [info exists ::env(FLOW_DB)] } {
  read_db $::env(FLOW_DB)
  puts "CLOCK_RC: database $::env(FLOW_DB)"
} else {
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  read_def $::env(FLOW_DEF)
  puts "CLOCK_RC: LEFs and DEF $::env(FLOW_DEF)"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Set cut resistances from layer and ohm pairs, to try one database with the other's values
if { [info exists ::env(FLOW_CUTS)] } {
  dict for { name ohms } $::env(FLOW_CUTS) {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" } { puts "CLOCK_RC: error: no cut layer $name"; exit 1 }
    $layer setResistance $ohms
  }
}

# Report the resistance that the database gives each cut
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "CUT" } {
    puts [format "CLOCK_RC: cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
  }
}

# Read each metal's resistance per micron from the extraction rules
# The kit's rules give one value for every spacing, so the first entry of each metal stands for all.
set metals {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } { lappend metals [$layer getName] }
}
set per_micron {}
if { [info exists ::env(FLOW_RULES)] } {
  set rules [open $::env(FLOW_RULES)]
  set level 0
  while { [gets $rules line] >= 0 } {
    if { [regexp {^Metal (\d+) RESOVER 0$} $line -> index] } {
      set level $index
    } elseif { [string match "END DIST*" $line] } {
      set level 0
    } elseif { $level && [regexp {^[0-9.e+-]+ [0-9.e+-]+ [0-9.e+-]+ ([0-9.e+-]+)$} $line -> value] } {
      dict set per_micron [lindex $metals [expr { $level - 1 }]] [expr { $value * 1000.0 }]
      set level 0
    }
  }
  close $rules
}

# Look up a key with a default
proc value_of { table key default } {
  expr { [dict exists $table $key] ? [dict get $table $key] : $default }
}

# Decode one net's wire into a sorted list of segments, vias and patches
proc wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire eq "NULL" } { return $shapes }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set layer [[$decoder getLayer] getName]
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set last ""
      set rule [$decoder getRule]
      set width [expr { $rule eq "NULL" ? [[$decoder getLayer] getWidth] : [$rule getWidth] }]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last ne "" && $point ne $last } {
        lappend shapes [list wire $layer $width {*}[lsort -integer -index 0 [list $last $point]]]
      }
      set last $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend shapes [list via [[$decoder getTechVia] getName] tech $last]
    } elseif { $op == $odb::dbWireDecoder_VIA } {
      lappend shapes [list via [[$decoder getVia] getName] block $last]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      # Take the patch's extent where the decoder gives it as a list; OpenROAD's wants output arguments
      if { [catch { $decoder getRect } rect] } { set rect "" }
      lappend shapes [list patch $layer $rect $last]
    }
  }
  return [lsort $shapes]
}

# Count the cuts of a via and give its cut layer
proc via_cuts { via } {
  set cuts 0
  set layer ""
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getType] eq "CUT" } {
      incr cuts
      set layer [$box getTechLayer]
    }
  }
  return [list $cuts $layer]
}

# Report each net by layer and by via
if { ![info exists ::env(FLOW_NETS)] || [llength $::env(FLOW_NETS)] == 0 } {
  puts "CLOCK_RC: error: FLOW_NETS names no net"
  exit 1
}
foreach name $::env(FLOW_NETS) {
  set net [$block findNet $name]
  if { $net eq "NULL" } { puts "CLOCK_RC: error: no net $name"; exit 1 }
  set rule [$net getNonDefaultRule]
  set shapes [wire_shapes $net]
  if { [llength $shapes] == 0 } { puts "CLOCK_RC: error: net $name has no routed wire"; exit 1 }
  puts "CLOCK_RC: net $name rule [expr { $rule eq "NULL" ? "default" : [$rule getName] }] shapes [llength $shapes]\
    digest [format %08x [zlib crc32 [join $shapes \n]]]"

  set lengths {}
  set widths {}
  set patches {}
  set vias {}
  foreach shape $shapes {
    lassign $shape kind what
    if { $kind eq "wire" } {
      lassign [lindex $shape 3] x1 y1
      lassign [lindex $shape 4] x2 y2
      dict incr lengths $what [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
      dict set widths $what [lindex $shape 2] 1
    } elseif { $kind eq "patch" } {
      dict incr patches $what
    } else {
      dict incr vias "$what [lindex $shape 2]"
    }
  }

  set total 0.0
  foreach layer $metals {
    if { ![dict exists $lengths $layer] && ![dict exists $patches $layer] } { continue }
    set length [expr { [value_of $lengths $layer 0] / double($units) }]
    set ohms [expr { $length * [value_of $per_micron $layer 0.0] }]
    set total [expr { $total + $ohms }]
    set list_widths [lmap width [dict keys [value_of $widths $layer {}]] { expr { $width / double($units) } }]
    puts [format "CLOCK_RC:   layer %-9s length %9.2f um  width %-12s patches %3d  R %8.2f ohm" \
      $layer $length [join $list_widths /] [value_of $patches $layer 0] $ohms]
  }
  dict for { key count } $vias {
    lassign $key via_name kind
    set via [expr { $kind eq "tech" ? [$tech findVia $via_name] : [$block findVia $via_name] }]
    lassign [via_cuts $via] cuts layer
    # Count a via as its cut layer's resistance over its cuts, as the extraction does
    set each [expr { [$layer getResistance] / $cuts }]
    set total [expr { $total + $count * $each }]
    puts [format "CLOCK_RC:   via   %-30s %-5s cuts %2d on %-7s count %3d  R %6.2f ohm each, %8.2f ohm" \
      $via_name $kind $cuts [$layer getName] $count $each [expr { $count * $each }]]
  }
  puts [format "CLOCK_RC: net %s total %.2f ohm" $name $total]
}

# Extract with the flow's rules and command, and write the SPEF
if { [info exists ::env(FLOW_SPEF)] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_RULES)
  write_spef $::env(FLOW_SPEF)
  puts "CLOCK_RC: wrote $::env(FLOW_SPEF)"
}
