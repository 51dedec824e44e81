# Clock skew ECO on the routed layout

# The routed repair judges the tree by every sink, the SRAM clock pins and gates included, while
# the skew that the sign-off reads lies between registers alone, and whole branches behind a
# clock gate end up 10 to 30 ps outside the rest. The window ends at the latest register. Each
# round puts a buffer in front of the cell that drives the leaf drivers of a branch whose
# registers start before the window, so that every leaf below it moves together: a buffer in
# front of some leaves alone took load off their parent net and made an untouched sibling 30 ps
# earlier. A buffer stays only where it moved its registers towards the window without taking
# any past it. Resizing the leaf drivers moved branches either way by up to 25 ps, depending on
# how much of the change the parent net saw, so sizes are left alone. The arrivals are read on
# the slow corner's extraction, which came within 10 ps of the sign-off's SPEF on every register,
# and a round that does not narrow the whole spread is taken back.
set skew_target $::env(UTR_CLOCK_ECO_SKEW)
set skew_rules $clock_rules

# Read the slow corner's arrival at each core_clk register, by the leaf driver of its clock pin
proc leaf_arrivals { scene } {
  set leaves [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set gate 1
      }
    }
    set term [sta::sta_to_db_pin $pin]
    if { $gate || [[[$term getInst] getMaster] isBlock] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
    set at [string first "(core_clk ^) r " $text]
    if { $at < 0 || [scan [string range $text [expr { $at + 15 }] end] %f:%f early late] != 2 } {
      continue
    }
    set driver "NULL"
    foreach other [[$term getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    dict lappend leaves $driver [expr { ($early + $late) / 2 }]
  }
  return $leaves
}

proc arrival_spread { leaves } {
  set all [lsort -real [concat {*}[dict values $leaves]]]
  return [list [lindex $all 0] [lindex $all [expr { [llength $all] / 2 }]] [lindex $all end]]
}

proc extreme_leaf { leaves arrival } {
  dict for { driver arrivals } $leaves {
    if { [lsearch -real $arrivals $arrival] >= 0 } {
      return [expr { $driver eq "NULL" ? "no driver" : [$driver getName] }]
    }
  }
  return "none"
}

# The clock input of a tree cell or clock gate, and the cell that drives it
proc clock_input { inst } {
  foreach name {A CLK} {
    set pin [$inst findITerm $name]
    if { $pin ne "NULL" } {
      return $pin
    }
  }
  return "NULL"
}

proc parent_cell { inst } {
  set pin [clock_input $inst]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    return "NULL"
  }
  foreach other [[$pin getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return "NULL"
}

proc next_size { master step } {
  set name [$master getName]
  set sizes [dict create sg13g2_inv_2 {"" sg13g2_inv_4} sg13g2_inv_4 {sg13g2_inv_2 sg13g2_inv_8} \
    sg13g2_inv_8 {sg13g2_inv_4 sg13g2_inv_16} sg13g2_buf_2 {"" sg13g2_buf_4} \
    sg13g2_buf_4 {sg13g2_buf_2 sg13g2_buf_8} sg13g2_buf_8 {sg13g2_buf_4 sg13g2_buf_16}]
  if { ![dict exists $sizes $name] } {
    return ""
  }
  return [lindex [dict get $sizes $name] [expr { $step > 0 ? 1 : 0 }]]
}

set slow_scene ""
foreach scene [sta::scenes] {
  if { [string match *slow* [$scene name]] } {
    set slow_scene [$scene name]
  }
}
if { $slow_scene eq "" } {
  utl::error FLW 931 "No slow scene found for the clock skew ECO."
}

extract_parasitics -for_timing -exact -ext_model_file $skew_rules
set leaves [leaf_arrivals $slow_scene]
lassign [arrival_spread $leaves] first middle last
puts [format "SKEW: routed core_clk registers %.3f to %.3f ns, skew %.3f ns, target %.3f ns" $first $last \
  [expr { $last - $first }] $skew_target]
set tried [dict create]
set inserted 0
for { set round 1 } { $round <= 6 && $last - $first > $skew_target } { incr round } {
  set high $last
  set low [expr { $last - $skew_target }]

  # Gather the registers of each branch by the cell that drives its leaf drivers
  set branches [dict create]
  dict for { driver arrivals } $leaves {
    if { $driver eq "NULL" } {
      continue
    }
    set parent [parent_cell $driver]
    if { $parent ne "NULL" } {
      dict lappend branches $parent {*}$arrivals
    }
  }

  # Put a buffer in front of each branch that starts before the window and ends well inside it
  set changes {}
  dict for { parent arrivals } $branches {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if { $earliest < $low && $latest < $high - 0.03 && ![$parent isDoNotTouch]
         && ![dict exists $tried [$parent getName]] } {
      dict set tried [$parent getName] 1
      lappend changes [list $parent $earliest $latest]
    }
  }
  if { [llength $changes] == 0 } {
    break
  }

  # Edit, route and read again, then take out each buffer that did not help
  begin_trial
  set edits {}
  foreach change $changes {
    lassign $change parent earliest latest
    incr inserted
    set pin [clock_input $parent]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list "[$parent getName]/[[$pin getMTerm] getName]"] \
      -buffer_name clkbuf_skew_$inserted -net_name clknet_skew_$inserted]
    lappend edits [list $parent $earliest $latest [[ord::get_db_block] findInst [get_full_name $buffer]]]
  }
  follow_edits -detailed -extract_args [list -exact -ext_model_file $skew_rules]
  extract_parasitics -for_timing -exact -ext_model_file $skew_rules
  set trial [leaf_arrivals $slow_scene]
  set moved [dict create]
  dict for { driver arrivals } $trial {
    if { $driver ne "NULL" && [parent_cell $driver] ne "NULL" } {
      dict lappend moved [parent_cell $driver] {*}$arrivals
    }
  }
  set kept 0
  set undone 0
  foreach edit $edits {
    lassign $edit parent earliest latest buffer
    set arrivals [dict get $moved $parent]
    if { [tcl::mathfunc::min {*}$arrivals] > $earliest + 0.005 && [tcl::mathfunc::max {*}$arrivals] < $high } {
      incr kept
    } else {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      set pin [clock_input $parent]
      $pin disconnect
      $pin connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr undone
    }
  }
  if { $undone > 0 && $kept > 0 } {
    follow_edits -detailed -extract_args [list -exact -ext_model_file $skew_rules]
    extract_parasitics -for_timing -exact -ext_model_file $skew_rules
    set trial [leaf_arrivals $slow_scene]
  }
  lassign [arrival_spread $trial] trial_first trial_middle trial_last
  puts [format "SKEW: round %d reads %.3f to %.3f ns, earliest at %s, latest at %s" $round $trial_first $trial_last \
    [extreme_leaf $trial $trial_first] [extreme_leaf $trial $trial_last]]
  if { $kept > 0 && $trial_last - $trial_first < $last - $first - 0.001 } {
    end_trial -keep
    set leaves $trial
    lassign [list $trial_first $trial_middle $trial_last] first middle last
    puts [format "SKEW: round %d kept %d of %d buffers, skew %.3f ns" $round $kept [llength $changes] \
      [expr { $last - $first }]]
  } else {
    end_trial -undo
    puts [format "SKEW: round %d taken back, %d of %d buffers helped" $round $kept [llength $changes]]
  }
}
puts [format "SKEW: core_clk registers %.3f to %.3f ns, skew %.3f ns" $first $last [expr { $last - $first }]]
