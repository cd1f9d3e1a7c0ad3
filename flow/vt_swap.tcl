# =============================================================================
# vt_swap.tcl    Leakage recovery by threshold swaps on the routed layout
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage 6_2_route 1
set_propagated_clock [all_clocks]
extract_for_timing $build/6_3_vt.before.spef
report_stage_timing 6_3_vt.before

# Setup repair leaves SLVT and LVT logic on paths that have slack to spare.
# The three flavours of a cell share their footprint and pins, so a swap
# needs no new wires.  A cell goes to RVT, else LVT, wherever every path
# through it keeps a margin over the worst setup slack that routing left,
# and the flip-flops and clock cells stay LVT.
set block  [ord::get_db_block]
set db     [ord::get_db]
set setup_before [sta::worst_slack -scene slow -max]
set floor  [expr {min($setup_before, 20.0) + 5.0}]
set hold_floor [expr {min([sta::worst_slack -scene fast -min], 5.0)}]
set setup_bound [expr {min($setup_before, 20.0) - 1.0}]

proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc faster_flavour {master} {
  return [regexp {_ASAP7_75t_(SL|L)$} $master]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isDoNotTouch] || [$master isSequential] || ![faster_flavour $name]} {
    continue
  }
  if {[regexp {^(TAP|FILLER|DECAP|ICG|TIE)} $name]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates $inst
  }
}

# Rounds from large slack down; a round's swaps that leave a path under the
# floor go back.
set swapped {}
foreach threshold {300 200 150 110 80 60 45 35 25 15} {
  set round {}
  foreach inst $candidates {
    set name [[$inst getMaster] getName]
    if {![faster_flavour $name] || [output_slack $inst] < $floor + $threshold} {
      continue
    }
    foreach flavour {R L} {
      set target [$db findMaster [regsub {_(SL|L)$} $name "_$flavour"]]
      if {$target ne "NULL" && $target ne [$inst getMaster]} {
        lappend round [list $inst [$inst getMaster]]
        $inst swapMaster $target
        break
      }
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set back {}
    foreach entry $round {
      set inst [lindex $entry 0]
      if {[output_slack $inst] < $floor} {
        lappend back $entry
      }
    }
    if {![llength $back]} {
      break
    }
    set undone [dict create]
    foreach entry $back {
      [lindex $entry 0] swapMaster [lindex $entry 1]
      dict set undone [lindex $entry 0] 1
    }
    set round [lmap entry $round {expr {[dict exists $undone [lindex $entry 0]] ? [continue] : $entry}}]
  }

  # A swap also loads the net that drives it, which can slow a path through
  # no swapped cell. A round that costs the worst path more than a
  # picosecond goes back whole, and the later rounds would cost more.
  if {[sta::worst_slack -scene slow -max] < $setup_bound} {
    foreach entry $round {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    puts [format "threshold %3d ps: round undone, setup WNS %.1f ps" $threshold \
      [sta::worst_slack -scene slow -max]]
    break
  }
  lappend swapped {*}$round
  puts [format "threshold %3d ps: %5d swaps kept, setup WNS %.1f ps" $threshold [llength $round] \
    [sta::worst_slack -scene slow -max]]
}

# RVT drives more slowly: a swapped cell whose net now breaks a slew or
# capacitance limit goes back.
proc limit_violators {} {
  set names {}
  foreach corner {slow fast} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scene $corner}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend names $pin
      }
    }
  }
  return $names
}

set by_name [dict create]
foreach entry $swapped {
  dict set by_name [[lindex $entry 0] getName] $entry
}
set undone 0
foreach pin [limit_violators] {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [dict exists $by_name $name]} {
      lassign [dict get $by_name $name] inst old
      $inst swapMaster $old
      dict unset by_name $name
      incr undone
    }
  }
}
set swapped [dict values $by_name]
puts "$undone swaps undone for slew or capacitance limits"

if {[sta::worst_slack -scene slow -max] < $setup_bound || [sta::worst_slack -scene fast -min] < $hold_floor} {
  error "threshold swaps left setup WNS [sta::worst_slack -scene slow -max] or hold WNS [sta::worst_slack -scene fast -min]"
}

set report [open $reports/6_3_vt.rpt w]
puts $report "[llength $swapped] cells swapped to a slower flavour; setup floor $floor ps at SS"
foreach entry $swapped {
  lassign $entry inst old
  puts $report [format "%-60s %-28s %s" [$inst getName] [$old getName] [[$inst getMaster] getName]]
}
close $report

report_stage_timing 6_3_vt
save_stage 6_3_vt
