# =============================================================================
# view_sdc.tcl    Stand-alone hand-off SDC of one mode
# =============================================================================

source [file dirname [info script]]/common.tcl

set mode      $::env(VIEW_MODE)
set view_dir  $::env(VIEW_DIR)
set mode_file $::env(VIEW_SDC)
set out       $view_dir/$mode.sdc

# Arrivals are measured on the delivered parasitics, as the chip team reads them.
read_db $build/6_final.odb
foreach corner $flow_corners {
  read_spef -corner $corner $view_dir/${design}_$corner.spef
}

# -----------------------------------------------------------------------------
# Constraint replay
# -----------------------------------------------------------------------------
# The project's mode file runs in an interpreter of its own. Each constraint
# command it gives is written out with every value resolved and then applied
# here, so that a clock arrival is measured under the drivers, loads and
# derates set before it, as in a timing run.

set sdc_lines   {}
set sdc_objects {}
set sdc_edges   {}

# An object query becomes a token that the command writer turns back into text.
proc sdc_query {command args} {
  if {[string match get_* $command]} {
    set words [concat {*}$args]
    if {[llength [lsearch -all -glob $words -*]]} {
      error "view_sdc.tcl: $command with options is not replayed: $args"
    }
  } else {
    set words $args
  }
  set token @[dict size $::sdc_objects]
  dict set ::sdc_objects $token [list $command {*}$words]
  return $token
}

proc sdc_is_objects {value} {
  expr {[llength $value] > 0 && [llength [lsearch -all -regexp -not $value {^@[0-9]+$}]] == 0}
}

proc sdc_pattern {pattern} {
  if {[regexp {^[A-Za-z0-9_*?./]+$} $pattern]} {
    return $pattern
  }
  return "{$pattern}"
}

proc sdc_objects_text {tokens} {
  set queries [lmap token $tokens {dict get $::sdc_objects $token}]
  set command [lindex $queries 0 0]
  if {[llength [lsort -unique [lmap query $queries {lindex $query 0}]]] > 1} {
    error "view_sdc.tcl: one value mixes [lsort -unique [lmap query $queries {lindex $query 0}]]"
  }
  if {![string match get_* $command]} {
    if {[llength $queries] > 1} {
      error "view_sdc.tcl: $command cannot be merged with another query"
    }
    return "\[[join [lindex $queries 0]]\]"
  }
  set patterns [concat {*}[lmap query $queries {lrange $query 1 end}]]
  if {[llength $patterns] == 1} {
    return "\[$command [sdc_pattern [lindex $patterns 0]]\]"
  }
  return "\[$command {[join $patterns]}\]"
}

# Sums such as 0.4 * 833 are written as the value they stand for.
proc sdc_word {value} {
  if {[sdc_is_objects $value]} {
    return [sdc_objects_text $value]
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [string trimright [string trimright [format %.4f $value] 0] .]
  }
  if {$value eq "" || [regexp {[\s\[\]\$\{\}\\;"]} $value]} {
    return "{$value}"
  }
  return $value
}

# Section titles of the written file, by command
set sdc_sections {
  create_clock          Clocks
  set_clock_uncertainty Clocks
  set_case_analysis     Mode
  set_timing_derate     "On-chip variation"
  set_driving_cell      "Drivers and loads"
  set_load              "Drivers and loads"
  set_propagated_clock  "Routed clock trees"
  set_input_delay       "Port budgets"
  set_output_delay      "Port budgets"
  set_max_delay         "Crossings and asynchronous inputs"
  set_false_path        "Crossings and asynchronous inputs"
}
set sdc_section ""

proc sdc_command {command args} {
  if {$command eq "create_clock"} {
    sdc_clock_edge $args
  }
  set section Other
  if {[dict exists $::sdc_sections $command]} {
    set section [dict get $::sdc_sections $command]
  }
  if {$section ne $::sdc_section} {
    sdc_comment $section
    set ::sdc_section $section
  }
  set line [join [concat $command [lmap word $args {sdc_word $word}]]]
  lappend ::sdc_lines $line
  uplevel #0 $line
}

# The first rising edge of each clock, which report_arrival counts from
proc sdc_clock_edge {words} {
  set index [lsearch -exact $words -name]
  if {$index < 0} {
    error "view_sdc.tcl: create_clock without -name is not replayed: $words"
  }
  set name [lindex $words $index+1]
  set edge 0
  set waveform [lsearch -exact $words -waveform]
  if {$waveform >= 0} {
    set edge [lindex $words $waveform+1 0]
  }
  dict set ::sdc_edges $name $edge
}

proc sdc_comment {text} {
  lappend ::sdc_lines "" "# $text"
}

# Only files of the project's constraints are followed. The sign-off
# helper that the port budgets source is replaced by sdc_mean_arrival.
proc sdc_source {file_name} {
  set folder [file normalize [file dirname $::mode_file]]
  if {[file dirname [file normalize $file_name]] ne $folder} {
    puts "view_sdc.tcl: not followed: $file_name"
    return
  }
  sdc eval [list sdc_real_source $file_name]
}

# -----------------------------------------------------------------------------
# Mean clock arrival
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers: the
# midpoint of the early and late arrival at the clock pin of every flip-flop
# that the rising edge of the clock reaches uninverted, SRAMs and clock gates
# left out, averaged at each corner. The reference pin is the register whose
# arrival is nearest that mean at every corner at once, so that one file
# serves both corners.
set sdc_propagated 0

proc sdc_mean_arrival {clock} {
  global flow_corners
  if {!$::sdc_propagated} {
    sdc_command set_propagated_clock [sdc_query all_clocks]
    set ::sdc_propagated 1
  }

  set edge [dict get $::sdc_edges $clock]
  set found {}
  set skipped 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set times {}
    foreach corner $flow_corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        break
      }
      lappend times [expr {($early + $late) / 2.0 - $edge}]
    }
    if {[llength $times] == [llength $flow_corners]} {
      dict set found [get_full_name $pin] $times
    } else {
      incr skipped
    }
  }
  if {![dict size $found]} {
    error "view_sdc.tcl: $clock reaches no register uninverted"
  }

  set count [dict size $found]
  set means {}
  foreach index [lsearch -all $flow_corners *] {
    lappend means [expr {[tcl::mathop::+ {*}[lmap times [dict values $found] {lindex $times $index}]] / $count}]
  }

  set ranked {}
  dict for {name times} $found {
    set offset 0.0
    foreach time $times mean $means {
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    lappend ranked [list $offset $name]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset pin

  set figures [join [lmap corner $flow_corners mean $means {format "%.1f ps (%s)" $mean $corner}] ", "]
  puts [format "view_sdc.tcl: %s mean arrival %s at %d registers (%d left out), reference %s within %.2f ps" \
    $clock $figures $count $skipped $pin $offset]
  lappend ::sdc_lines \
    [format "# %s budgets count from its mean arrival at %d registers, %s." $clock $count $figures] \
    [format "# The reference register is within %.2f ps of it at both corners." $offset]
  return [list -clock $clock -reference_pin [sdc_query get_pins $pin]]
}

# -----------------------------------------------------------------------------
# Replay of the mode file
# -----------------------------------------------------------------------------
interp create sdc
sdc eval {rename source sdc_real_source}
interp alias sdc source {} sdc_source
interp alias sdc at_mean_arrival {} sdc_mean_arrival

foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells
               all_inputs all_outputs all_clocks all_registers} {
  interp alias sdc $query {} sdc_query $query
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_groups set_propagated_clock set_case_analysis set_timing_derate
                 set_driving_cell set_input_transition set_load set_input_delay set_output_delay
                 set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
  interp alias sdc $command {} sdc_command $command
}

sdc eval [list sdc_real_source $mode_file]
interp delete sdc

# -----------------------------------------------------------------------------
# Stand-alone file
# -----------------------------------------------------------------------------
set label [dict get {func "Functional-mode constraints" shift "Scan shift constraints"} $mode]
set rule  [string repeat = 77]
set file [open $out w]
puts $file "# $rule"
puts $file "# $mode.sdc    $label, stand-alone"
puts $file "# $rule"
puts $file ""
puts $file "# Generated by flow/view_sdc.tcl (make views) from $mode_file"
puts $file "# and the routed layout $build/6_final.odb. Do not edit."
puts $file "# Units are ps and fF, as in the ASAP7 Liberty."
puts $file [join $::sdc_lines \n]
close $file
puts "view_sdc.tcl: wrote $out, [llength [lsearch -all -regexp $::sdc_lines {^[a-z]}]] commands"
