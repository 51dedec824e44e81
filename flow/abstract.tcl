# Partition abstract with the notch as outline

read_db $::env(FLOW_DB)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF).full

# Read the L-shaped outline and the inner corner of its notch from the frozen outline
set stream [open $::env(FLOW_OUTLINE)]
regexp -line {DIE_AREA\s*=\s*(.*)$} [read $stream] -> outline
close $stream
set width 0.0
set height 0.0
foreach { x y } $outline {
  set width [expr { max($width, $x) }]
  set height [expr { max($height, $y) }]
}
foreach { x y } $outline {
  if { $x > 0 && $x < $width && $y > 0 && $y < $height } {
    set corner_x $x
    set corner_y $y
  }
}

# Cut every layer's blockage back to the L and give the outline on the overlap layer, so
# that the top can place the down-converter in the notch
set stream [open $::env(FLOW_LEF).full]
set text [read $stream]
close $stream
set whole [format {RECT  0 0 %g %g ;} $width $height]
set cut [format "RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" $width $corner_y $corner_x $corner_y $width $height]
set count [regsub -all [string map {. \\.} $whole] $text $cut text]
if { $count == 0 } {
  error "The abstract has no layer blocked over the whole die."
}
set polygon [format "    LAYER OVERLAP ;\n     POLYGON  %s ;\n  END\nEND %s" [join $outline " "] [[ord::get_db_block] getName]]
if { ![regsub "  END\nEND [[ord::get_db_block] getName]" $text $polygon text] } {
  error "The abstract has no blockages to add the outline to."
}
set stream [open $::env(FLOW_LEF) w]
puts -nonewline $stream $text
close $stream
file delete $::env(FLOW_LEF).full
puts "VIEWS: [file tail $::env(FLOW_LEF)] with $count layers cut back to the L, notch corner at ($corner_x, $corner_y)"
