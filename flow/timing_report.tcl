# =============================================================================
# timing_report.tcl    Slack of one stage in one mode
# =============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

read_db $build/$stage.odb
set ::clock_tree_built $::env(REPORT_TREE_BUILT)

# -----------------------------------------------------------------------------
# Port budgets against a reference register
# -----------------------------------------------------------------------------
# Sign-off's timer counts a budget that has a reference pin from the
# register's late arrival for setup and its early arrival for hold, and gives
# no credit for the clock path that the register shares with the data path.
# The router's timer counts an output budget from the opposite arrival plus
# that credit, which put res_data 16.7 ps lower at FF in release 2.1. Such
# budgets are therefore held back while the constraints are read, and set at
# each corner as plain delays from the arrival that sign-off takes.
set reference_budgets {}

rename set_input_delay  router_set_input_delay
rename set_output_delay router_set_output_delay

proc set_input_delay {args} {
  hold_reference_budget router_set_input_delay 1 $args
}

proc set_output_delay {args} {
  hold_reference_budget router_set_output_delay -1 $args
}

proc hold_reference_budget {command sign words} {
  if {"-reference_pin" ni $words} {
    return [$command {*}$words]
  }
  lappend ::reference_budgets [list $command $sign $words]
}

# Arrival of the rising clock edge at the pin, from the clock's edge
proc reference_arrival {pin clock corner side} {
  set clock [lindex [get_clocks $clock] 0]
  set name  [get_name $clock]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "timing_report.tcl: no rising $name arrival at [get_full_name $pin] at $corner"
  }
  return [expr {[set $side] - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

proc set_reference_budgets {corner} {
  foreach budget $::reference_budgets {
    lassign $budget command sign words
    if {"-clock_fall" in $words || "-clock" ni $words} {
      error "timing_report.tcl: only budgets on a rising clock edge are counted: $words"
    }
    if {"-max" in $words} {
      set side late
    } elseif {"-min" in $words} {
      set side early
    } else {
      error "timing_report.tcl: a budget against a reference pin needs -max or -min: $words"
    }

    set options {}
    set values  {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word eq "-reference_pin"} {
        set pin [lindex $words [incr index]]
      } elseif {$word eq "-clock"} {
        set clock [lindex $words [incr index]]
        lappend options $word $clock
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend options $word
      } else {
        lappend values $word
      }
    }
    if {[llength $values] != 2} {
      error "timing_report.tcl: a budget needs one delay and one list of ports: $words"
    }
    lassign $values delay ports

    set arrival [reference_arrival $pin $clock $corner $side]
    $command {*}$options [expr {$delay + $sign * $arrival}] $ports
  }
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. A routed layout is
# extracted first, so that the pick sees the wired tree, as sign-off's does.
if {$::env(REPORT_PARASITICS) eq "extract"} {
  extract_for_timing $build/$stage.$mode.spef
}
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(REPORT_PARASITICS) ne "extract"} {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set summary {}
set paths   ""
foreach corner $flow_corners {
  set_reference_budgets $corner
  set setup [sta::worst_slack -scene $corner -max]
  set tns   [sta::total_negative_slack -scene $corner -max]
  set hold  [sta::worst_slack -scene $corner -min]
  lappend summary [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" \
    $stage.$mode $corner $setup $tns $hold]

  sta::redirect_string_begin
  report_checks -path_delay max -scenes $corner -group_path_count 5
  report_checks -path_delay min -scenes $corner -group_path_count 5
  append paths [sta::redirect_string_end]
}

sta::redirect_string_begin
report_design_area
append paths [sta::redirect_string_end]

puts [join $summary \n]
set report [open $reports/$stage.$mode.timing.rpt w]
puts $report [join $summary \n]
puts -nonewline $report $paths
close $report
