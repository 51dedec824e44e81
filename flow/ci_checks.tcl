# Constraint and supply check of a placed utr layout

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0
set mode [expr { [info exists ::env(UTR_MODE)] ? $::env(UTR_MODE) : "flow" }]

proc result { ok name detail } {
  global failures
  puts "CHECK [expr { $ok ? {pass} : {FAIL} }] $name: $detail"
  if { !$ok } {
    incr failures
  }
}

# Note every query of the constraints that finds nothing, pattern by pattern
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ${command}_as_read
  proc $command { args } [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    set words $args
    while { [llength $words] } {
      set words [lassign $words word]
      if { $word in {-of_objects -filter} } {
        lappend options $word [lindex $words 0]
        set words [lrange $words 1 end]
      } elseif { [string match -* $word] } {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if { [llength [COMMAND_as_read -quiet {*}$options $pattern]] == 0 } {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [COMMAND_as_read {*}$args]
  }]
}
puts "CHECK: constraints of mode $mode"
read_sdc $::env(CHECK_SDC)
result [expr { [llength $::unmatched] == 0 }] "sdc $mode" \
  "[llength $::unmatched] queries that match nothing [lrange $::unmatched 0 3]"

# Endpoints without a clock that no path exception times either
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed {}
set reading 0
foreach line [split $text \n] {
  if { [regexp {unconstrained endpoint} $line] } {
    set reading 1
  } elseif { $reading && [regexp {^\s+(\S+)$} $line -> pin] } {
    lappend listed $pin
  } else {
    set reading 0
  }
}
set open $listed
if { [llength $listed] } {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins_as_read $listed] -format end -endpoint_path_count 1 \
    -group_path_count [llength $listed]
  set timed [sta::redirect_string_end]
  set open {}
  foreach pin $listed {
    if { [string first "$pin " $timed] < 0 } {
      lappend open $pin
    }
  }
}
result [expr { [llength $open] == 0 }] "constrained $mode" \
  "[llength $open] untimed endpoints [lrange $open 0 3] ([llength $listed] without a clock)"

# Supplies: every cell and macro on both nets, each net's grid joined to its pins
puts "CHECK: supplies"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type) } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr { [llength $loose] == 0 }] "supply pins" "[llength $loose] supply pins not on a supply net [lrange $loose 0 3]"
foreach net {VDD VSS} {
  set ok [expr { ![catch { check_power_grid -net $net -floorplanning }] }]
  result $ok "grid $net" "shapes of $net [expr { $ok ? {joined to its pins} : {not joined} }]"
}

puts "CHECK: $failures failures"
exit [expr { $failures > 0 }]
