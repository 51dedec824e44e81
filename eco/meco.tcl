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

# Take a free spare of a master from a cluster, or else the free one nearest to the anchor
proc take_spare { master cluster anchor } {
  set best "NULL"
  set best_distance 0
  lassign [centre [find_inst $anchor]] ax ay
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match "spare_c*_${master}_*" [$inst getName]] || ![is_free $inst]
         || [$inst getName] in $::env(MECO_AVOID) } {
      continue
    }
    if { [string match "spare_${cluster}_${master}_*" [$inst getName]] } {
      return $inst
    }
    lassign [centre $inst] x y
    set distance [expr { abs($x - $ax) + abs($y - $ay) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 954 "No free spare $master left."
  }
  return $best
}

# Wire a spare as a gate: each input off its tie net onto a net of the design, and its output
# onto a new net. The anchor is the cell it serves, for the log.
proc spare_gate { name master cluster anchor inputs output } {
  global dbu
  set inst [take_spare $master $cluster $anchor]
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
  puts [format "MECO: %-24s %-8s %-24s %5.0f um from %s" $name $master [$inst getName] \
    [expr { double(abs($x - $ax) + abs($y - $ay)) / $dbu }] $anchor]
  return $net
}

# Open a cluster's spare tie-high cell onto a new net, for an input that must be held at 1
proc spare_constant_one { cluster } {
  set inst [[ord::get_db_block] findInst "spare_${cluster}_tiehi_0"]
  if { $inst eq "NULL" || ![is_free $inst] } {
    utl::error FLW 959 "No free tie-high cell in $cluster."
  }
  set net [odb::dbNet_create [ord::get_db_block] "meco_one_$cluster"]
  $inst setDoNotTouch 0
  set term [$inst findITerm L_HI]
  $term connect $net
  $inst setDoNotTouch 1
  gain $net $term
  return $net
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

# Pick the spare cluster whose nearest cell is closest to a cell of the design
proc nearest_cluster { anchor } {
  lassign [centre [find_inst $anchor]] ax ay
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster] } {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr { abs($x - $ax) + abs($y - $ay) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $cluster
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 960 "The start layout has no spare clusters."
  }
  return $best
}

# Nets of the release logic that the change taps
set busy [pin_net {u_scheduler.resampler_busy$_DFF_PP0_} Q]
set busy_next [pin_net {u_scheduler.resampler_busy$_DFF_PP0_} D]
set threshold_gate u_csr.u_threshold_gate.u_cell
set threshold_write [pin_net $threshold_gate GATE]
set error_flop {u_csr.err_hold$_DFF_PP0_}
set error_next [pin_net $error_flop D]
set version0_flop {u_csr.rdata_hold[8]$_DFF_PP0_}
set version1_flop {u_csr.rdata_hold[9]$_DFF_PP0_}
set version0_next [pin_net $version0_flop D]
set version1_next [pin_net $version1_flop D]
set pattern_gate {u_csr.g_pattern\[0\].u_pattern_gate.u_cell}

# Nets that eco/find_nets.py checks before the change: the ID decode (address 0) inverted,
# the MEM state, the write bit, the shared low-active enable of the four PREAMBLE words, the
# THRESHOLD select and its complement
set not_id [named_net $::env(MECO_NOT_ID_NET)]
set memory_state [named_net $::env(MECO_MEMORY_STATE_NET)]
set command_write [named_net $::env(MECO_WRITE_NET)]
set pattern_write_n [named_net $::env(MECO_PATTERN_WRITE_NET)]
set threshold_select [named_net $::env(MECO_THRESHOLD_SELECT_NET)]
set threshold_select_n [named_net $::env(MECO_THRESHOLD_SELECT_N_NET)]
set pattern_loads [$pattern_write_n getITerms]

# Take the lock's spares from the cluster nearest the busy register, and the rest from the one
# nearest the THRESHOLD enable's driver, among the address decode whose weak nets they tap
set threshold_driver [driver_of $threshold_write]
set lock_cluster [nearest_cluster {u_scheduler.resampler_busy$_DFF_PP0_}]
set register_cluster [nearest_cluster $threshold_driver]
puts "MECO: lock spares from $lock_cluster, register spares from $register_cluster"

# The lock, beside the busy register: busy now, or a slot held since the last edge, which
# busy shows one cycle later. The buffer drives the wire to the register block's cluster.
set unlocked_raw [spare_gate meco_unlocked_raw nor2_1 $lock_cluster {u_scheduler.resampler_busy$_DFF_PP0_} \
  [list A $busy B $busy_next] Y]
set unlocked [spare_gate meco_unlocked buf_2 $lock_cluster {u_scheduler.resampler_busy$_DFF_PP0_} \
  [list A $unlocked_raw] X]
set locked [spare_gate meco_locked inv_1 $register_cluster $error_flop [list A $unlocked] Y]

# THRESHOLD's enable: its NOR takes the select qualified by the lock in place of the select,
# so that the enable keeps its driver and its wires to the clock gate. B1 stays tied low.
set select_pin [pin_on $threshold_driver $threshold_select_n]
set other_pin [expr { $select_pin eq "A" ? "B" : "A" }]
set threshold_other_n [pin_net $threshold_driver $other_pin]
set threshold_select_n_locked [spare_gate meco_threshold_select_n a21oi_1 $register_cluster $threshold_driver \
  [list A1 $threshold_select A2 $unlocked] Y]
move_pin $threshold_driver $select_pin $threshold_select_n_locked

# PREAMBLE's shared enable, low while a word is written, held high while locked
set pattern_write [spare_gate meco_pattern_write nand2_1 $register_cluster $pattern_gate \
  [list A $pattern_write_n B $pattern_write_n] Y]
set pattern_enable_n [spare_gate meco_pattern_enable_n nand2_1 $register_cluster $pattern_gate \
  [list A $pattern_write B $unlocked] Y]
foreach term $pattern_loads {
  if { ![$term isOutputSignal] } {
    move_pin [[$term getInst] getName] [[$term getMTerm] getName] $pattern_enable_n
  }
}

# Answer a THRESHOLD or PREAMBLE write that the release logic takes with the lock: such a
# write has no other access error, so err_hold's release input is 0 for it
set threshold_enable [spare_gate meco_threshold_write nor2_1 $register_cluster $threshold_driver \
  [list A $threshold_select_n B $threshold_other_n] Y]
set unrefusable [spare_gate meco_no_config_write nor2_1 $register_cluster $error_flop \
  [list A $threshold_enable B $pattern_write] Y]
set error [spare_gate meco_error mux2_1 $register_cluster $error_flop [list A0 $locked A1 $error_next S $unrefusable] X]
move_pin $error_flop D $error

# ID version 0x02. An ID read finishes with bit 8 at 1 and bit 9 at 0, and both registers load
# only when an access finishes, so bit 8 takes its old input XORed with the ID read and bit 9
# its old input ORed with it. This holds whatever cells form the read data.
set one [spare_constant_one $register_cluster]
set not_id_read [spare_gate meco_not_id_read or2_1 $register_cluster $version0_flop [list A $not_id B $memory_state] X]
set id_read [spare_gate meco_id_read o21ai_1 $register_cluster $version0_flop \
  [list A1 $not_id_read A2 $command_write B1 $one] Y]
set version0_term [spare_gate meco_version0_term xor2_1 $register_cluster $version0_flop \
  [list A $version0_next B $id_read] X]
move_pin $version0_flop D $version0_term
set version1_term [spare_gate meco_version1_term or2_1 $register_cluster $version1_flop \
  [list A $version1_next B $id_read] X]
move_pin $version1_flop D $version1_term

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
