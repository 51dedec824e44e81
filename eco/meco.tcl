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

# Wire a spare as a gate: each input off its tie net onto a net of the design, and its output
# onto a new net. The anchor is the cell it serves, for the log.
proc spare_gate { name inst anchor inputs output } {
  global dbu
  lassign [centre $inst] x y
  lassign [centre [find_inst $anchor]] ax ay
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
  puts [format "MECO: %-24s %-8s %-24s %5.0f um from %s" $name [[$inst getMaster] getName] [$inst getName] \
    [expr { double(abs($x - $ax) + abs($y - $ay)) / $dbu }] $anchor]
  return $net
}

# A tie-low net of the spare clusters for an input that must be held at 0: the one nearest
# the cell, among those with fewer than eight loads
proc spare_constant_zero { anchor } {
  lassign [centre [find_inst $anchor]] ax ay
  set best "NULL"
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_c*_tielo_*" [$inst getName]] || [is_free $inst] } {
      continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if { [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr { abs($x - $ax) + abs($y - $ay) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 959 "No spare tie-low net with room for another load."
  }
  return $best
}

# The cell that drives a net, and the pin of a cell that a net reaches
proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [[$term getInst] getName]
    }
  }
  utl::error FLW 957 "Net [$net getName] has no cell driver."
}

proc pin_on { name net } {
  foreach term [[find_inst $name] getITerms] {
    if { [$term getNet] eq $net && [$term isInputSignal] } {
      return [[$term getMTerm] getName]
    }
  }
  utl::error FLW 958 "Net [$net getName] reaches no input of $name."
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

# Take the free spare of a master whose wires to the given cells are shortest in sum: the
# cells that drive its inputs and those that its output drives, spares already taken included
proc spare_near { master anchors } {
  set best "NULL"
  set best_distance 0
  set points {}
  foreach anchor $anchors {
    lappend points [centre [find_inst $anchor]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_c*_${master}_*" [$inst getName]] || ![is_free $inst]
         || [$inst getName] in $::env(MECO_AVOID) } {
      continue
    }
    lassign [centre $inst] x y
    set distance 0
    foreach point $points {
      lassign $point ax ay
      set distance [expr { $distance + abs($x - $ax) + abs($y - $ay) }]
    }
    if { $best eq "NULL" || $distance < $best_distance
         || ($distance == $best_distance && [$inst getName] < [$best getName]) } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 954 "No free spare $master left."
  }
  return $best
}

# The pin of a cell of the design, checked to sit on an expected net
proc checked_pin { spec net } {
  lassign [split $spec /] name pin
  set term [[find_inst $name] findITerm $pin]
  if { $term eq "NULL" || [$term getNet] ne $net } {
    utl::error FLW 961 "Pin $spec is not on net [$net getName]."
  }
  return $term
}

# Nets of the release logic that the change taps
set busy_flop {u_scheduler.resampler_busy$_DFF_PP0_}
set busy [pin_net $busy_flop Q]
set busy_next [pin_net $busy_flop D]
set error_flop {u_csr.err_hold$_DFF_PP0_}
set error_next [pin_net $error_flop D]

# Nets that eco/find_nets.py checks before the change: the ID decode (address 0), the shared
# low-active enable of the four PREAMBLE words, the THRESHOLD select and its complement
set id [named_net $::env(MECO_ID_NET)]
set pattern_write_n [named_net $::env(MECO_PATTERN_WRITE_NET)]
set threshold_select [named_net $::env(MECO_THRESHOLD_SELECT_NET)]
set threshold_select_n [named_net $::env(MECO_THRESHOLD_SELECT_N_NET)]
set pattern_loads [$pattern_write_n getITerms]

# THRESHOLD's enable NOR takes the select's complement on one input and the write term on the
# other; its output and wires to the clock gate stay
set threshold_driver [driver_of [named_net $::env(MECO_THRESHOLD_WRITE_NET)]]
set select_pin [pin_on $threshold_driver $threshold_select_n]
set other_pin [expr { $select_pin eq "A" ? "B" : "A" }]
set threshold_other_n [pin_net $threshold_driver $other_pin]

# The lock: busy now, or a slot held since the last edge, which busy shows one cycle later. Its
# spares are taken between the busy register, busy's next-state driver and the error register,
# whose mux takes the lock; the buffer drives the long wire to THRESHOLD's select.
set lock_anchors [list $busy_flop [driver_of $busy_next] $error_flop]
set unlocked_raw [spare_gate meco_unlocked_raw [spare_near nor2_1 $lock_anchors] $busy_flop \
  [list A $busy B $busy_next] Y]
set unlocked [spare_gate meco_unlocked [spare_near buf_2 [list [driver_of $unlocked_raw]]] $busy_flop \
  [list A $unlocked_raw] X]
set locked [spare_gate meco_locked [spare_near inv_1 [list [driver_of $unlocked] $error_flop]] $error_flop \
  [list A $unlocked] Y]

# THRESHOLD's enable: its NOR takes the select qualified by the lock in place of the select's
# complement, so that the enable keeps its driver and its wires to the clock gate
set threshold_select_n_locked [spare_gate meco_threshold_select_n \
  [spare_near a21oi_1 [list $threshold_driver [driver_of $threshold_select] [driver_of $unlocked]]] \
  $threshold_driver [list A1 $threshold_select A2 $unlocked] Y]
move_pin $threshold_driver $select_pin $threshold_select_n_locked

# PREAMBLE's shared enable, low while a word is written, held high while locked
set pattern_enables {}
foreach term $pattern_loads {
  if { ![$term isOutputSignal] } {
    lappend pattern_enables [[$term getInst] getName]
  }
}
set pattern_write [spare_gate meco_pattern_write \
  [spare_near nand2_1 [list [driver_of $pattern_write_n] [driver_of $unlocked]]] [driver_of $pattern_write_n] \
  [list A $pattern_write_n B $pattern_write_n] Y]
set pattern_enable_n [spare_gate meco_pattern_enable_n \
  [spare_near nand2_1 [concat [list [driver_of $pattern_write] [driver_of $unlocked]] $pattern_enables]] \
  [lindex $pattern_enables 0] [list A $pattern_write B $unlocked] Y]
foreach term $pattern_loads {
  if { ![$term isOutputSignal] } {
    move_pin [[$term getInst] getName] [[$term getMTerm] getName] $pattern_enable_n
  }
}

# err_hold's input: the release input, or the lock for a THRESHOLD or PREAMBLE write that the
# release logic takes. Such a write has no other access error, so the release input is 0 for
# it. The OAI21 gives the mux's select, high for such a write, straight from the release
# logic's THRESHOLD select complement and write term and its low-active PREAMBLE enable.
set config_write [spare_gate meco_config_write \
  [spare_near o21ai_1 [list [driver_of $threshold_select_n] [driver_of $threshold_other_n] \
  [driver_of $pattern_write_n] $error_flop]] $error_flop \
  [list A1 $threshold_select_n A2 $threshold_other_n B1 $pattern_write_n] Y]
set error [spare_gate meco_error \
  [spare_near mux2_1 [list [driver_of $error_next] [driver_of $locked] [driver_of $config_write] $error_flop]] \
  $error_flop [list A0 $error_next A1 $locked S $config_write] X]
move_pin $error_flop D $error

# ID version 0x02: the ID decode leaves bit 8's read term and joins bit 9's. In bit 8's cone
# the decode enters one gate input as a term ORed with the others, which a tie-low net now
# holds at 0; in bit 9's cone an OR2 adds the decode to an input of the gate where bit 8's cone
# qualifies it, so that bit 9 reads 1 exactly when bit 8 did.
set version0_term [checked_pin $::env(MECO_VERSION0_PIN) $id]
set version1_name [lindex [split $::env(MECO_VERSION1_PIN) /] 0]
set version1_pin [lindex [split $::env(MECO_VERSION1_PIN) /] 1]
set version1_term [[find_inst $version1_name] findITerm $version1_pin]
set version1_next [$version1_term getNet]
set version1 [spare_gate meco_version1_term \
  [spare_near or2_1 [list [driver_of $version1_next] [driver_of $id] $version1_name]] $version1_name \
  [list A $version1_next B $id] X]
move_pin $version1_name $version1_pin $version1
set zero [spare_constant_zero [[$version0_term getInst] getName]]
$zero setDoNotTouch 0
move_pin [[$version0_term getInst] getName] [[$version0_term getMTerm] getName] $zero
$zero setDoNotTouch 1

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
