# Metal-only register lock on the routed utr_eco layout

# Start from the DEF for the router's scratch session, or from the database for the views
if { [info exists ::env(MECO_START_DB)] } {
  read_db $::env(MECO_START_DB)
} else {
  foreach lef $::env(MECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(MECO_START_DEF)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set changed [dict create]
set gained [dict create]
set lost [dict create]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 951 "No instance $name in the start layout."
  }
  return $inst
}

proc pin_net { name pin } {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 952 "Pin $name/$pin has no net."
  }
  return $net
}

proc named_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 953 "No net $name in the start layout."
  }
  return $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc term_name { term } {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc gain { net term } {
  global gained
  mark $net
  dict lappend gained [$net getName] [term_name $term]
}

proc lose { net term } {
  global lost
  mark $net
  dict lappend lost [$net getName] [term_name $term]
}

proc mark { net } {
  global changed
  dict set changed [$net getName] 1
}

# A spare is free while its output is open
proc is_free { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}

# Take the free spare of a master nearest to the cell that it serves
proc take_spare { master anchor } {
  lassign [centre [find_inst $anchor]] ax ay
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_c*_${master}_*" [$inst getName]] || ![is_free $inst]
         || [$inst getName] in $::env(MECO_AVOID) } {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr { abs($x - $ax) + abs($y - $ay) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 954 "No free spare $master left."
  }
  return [list $best $best_distance]
}

# Wire a spare as a gate: each input off its tie net onto a net of the design, and its output
# onto a new net
proc spare_gate { name master anchor inputs output } {
  global dbu
  lassign [take_spare $master $anchor] inst distance
  $inst setDoNotTouch 0
  foreach { pin net } $inputs {
    set term [$inst findITerm $pin]
    set tie [$term getNet]
    if { $tie ne "NULL" } {
      $tie setDoNotTouch 0
      $term disconnect
      $tie setDoNotTouch 1
      lose $tie $term
    }
    $term connect $net
    gain $net $term
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set term [$inst findITerm $output]
  $term connect $net
  gain $net $term
  $inst setDoNotTouch 1
  puts [format "MECO: %-28s %-10s %-24s %5.0f um from %s" $name $master [$inst getName] \
    [expr { double($distance) / $dbu }] $anchor]
  return $net
}

# Move a pin of the design onto a new net
proc move_pin { name pin net } {
  set term [[find_inst $name] findITerm $pin]
  set old [$term getNet]
  $term disconnect
  $term connect $net
  lose $old $term
  gain $net $term
  puts "MECO: $name/$pin from [$old getName] to [$net getName]"
}

# Nets of the release logic that the change taps
set busy [pin_net {u_scheduler.resampler_busy$_DFF_PP0_} Q]
set busy_next [pin_net {u_scheduler.resampler_busy$_DFF_PP0_} D]
set threshold_gate u_csr.u_threshold_gate.u_cell
set threshold_write [pin_net $threshold_gate GATE]
for { set word 0 } { $word < 4 } { incr word } {
  set pattern_gate($word) "u_csr.g_pattern\\\[$word\\\].u_pattern_gate.u_cell"
  set pattern_write($word) [pin_net $pattern_gate($word) GATE]
}
set error_flop {u_csr.err_hold$_DFF_PP0_}
set error_next [pin_net $error_flop D]
set version0_flop {u_csr.rdata_hold[8]$_DFF_PP0_}
set version1_flop {u_csr.rdata_hold[9]$_DFF_PP0_}
set version0_next [pin_net $version0_flop D]
set version1_next [pin_net $version1_flop D]
set command_write [pin_net {u_csr.command_we$_DFF_PP0_} Q]

# The ID decode (command_addr == 0) and the MEM state, found by eco/find_nets.py
set not_id [named_net $::env(MECO_NOT_ID_NET)]
set memory_state [named_net $::env(MECO_MEMORY_STATE_NET)]

# The lock: busy now, or a slot held since the last edge, which busy shows one cycle later
set unlocked [spare_gate meco_unlocked nor2_1 $pattern_gate(0) [list A $busy B $busy_next] Y]
set unlocked_threshold [spare_gate meco_unlocked_threshold nor2_1 $threshold_gate \
  [list A $busy B $busy_next] Y]

# Each register's write enable, held off while locked
set enable [spare_gate meco_threshold_enable and2_1 $threshold_gate \
  [list A $threshold_write B $unlocked_threshold] X]
move_pin $threshold_gate GATE $enable
for { set word 0 } { $word < 4 } { incr word } {
  set enable [spare_gate "meco_pattern_enable_$word" and2_1 $pattern_gate($word) \
    [list A $pattern_write($word) B $unlocked] X]
  move_pin $pattern_gate($word) GATE $enable
}

# A refused write is one that the release logic would have taken
set low_idle [spare_gate meco_pattern_low_idle nor2_1 $pattern_gate(0) \
  [list A $pattern_write(0) B $pattern_write(1)] Y]
set high_idle [spare_gate meco_pattern_high_idle nor2_1 $pattern_gate(2) \
  [list A $pattern_write(2) B $pattern_write(3)] Y]
set any_pattern [spare_gate meco_pattern_write nand2_1 $pattern_gate(0) [list A $low_idle B $high_idle] Y]
set locked [spare_gate meco_locked inv_1 $error_flop [list A $unlocked] Y]
set refused_n [spare_gate meco_refused_n o21ai_1 $error_flop \
  [list A1 $threshold_write A2 $any_pattern B1 $locked] Y]

# Answer the refused write with csr_err
set error_n [spare_gate meco_error_n inv_1 $error_flop [list A $error_next] Y]
set error [spare_gate meco_error nand2_1 $error_flop [list A $error_n B $refused_n] Y]
move_pin $error_flop D $error

# ID version 0x02: an ID read clears bit 8 and sets bit 9
set not_id_read [spare_gate meco_not_id_read or2_1 $version0_flop [list A $not_id B $memory_state] X]
set version0_n [spare_gate meco_version0_n o21ai_1 $version0_flop \
  [list A1 $not_id_read A2 $command_write B1 $version0_next] Y]
set version0 [spare_gate meco_version0 inv_1 $version0_flop [list A $version0_n] Y]
move_pin $version0_flop D $version0
set id_read [spare_gate meco_id_read nor2_1 $version1_flop [list A $not_id_read B $command_write] Y]
set version1 [spare_gate meco_version1 or2_1 $version1_flop [list A $version1_next B $id_read] X]
move_pin $version1_flop D $version1

# Remove a tie net left without loads, so that its tie cell's output is open again. Its
# wires go with it, and the list keeps it with every pin lost.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set term [lindex [$net getITerms] 0]
    set tie [$term getInst]
    $net setDoNotTouch 0
    $tie setDoNotTouch 0
    $term disconnect
    $tie setDoNotTouch 1
    lose $net $term
    odb::dbNet_destroy $net
    puts "MECO: $name removed, since every spare on it is used"
  }
}

# List each changed net with the pins it gained and lost. The wires stay, so that the router
# adds to them and cuts only what touches a lost pin.
set names [lsort [dict keys $changed]]
set list [open $::env(MECO_NETS) w]
foreach name $names {
  set line $name
  foreach term [expr { [dict exists $gained $name] ? [dict get $gained $name] : {} }] {
    append line " +$term"
  }
  foreach term [expr { [dict exists $lost $name] ? [dict get $lost $name] : {} }] {
    append line " -$term"
  }
  puts $list $line
}
close $list
puts "MECO: [llength $names] nets whose pins changed"
write_def $::env(MECO_PATCHED_DEF)
