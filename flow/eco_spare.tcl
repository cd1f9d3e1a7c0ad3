# =============================================================================
# eco_spare.tcl    Metal-only functional fix with spare cells
# =============================================================================

source [file dirname [info script]]/common.tcl

set eco_dir $build/eco_trial
file mkdir $eco_dir $reports/eco_trial

load_stage 6_final 1
set_propagated_clock [all_clocks]
run_hook route

set block [ord::get_db_block]
set to_um [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Edit procedures
# -----------------------------------------------------------------------------
set eco_touched {}
set eco_claimed {}
set eco_tie_nets {}
set eco_distances {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Loads of a net, scan inputs left out: a chain keeps its order whatever the
# fix does to the functional path.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The output net of a register, found by its RTL name.  Registers are scan
# flip-flops with QN alone, so the net holds the complement.
proc register_output {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "register [$inst getName] has no QN net"
  }
  return [$pin getNet]
}

# The complement of a net: the output of an inverter that already reads it,
# or of a spare inverter where there is none.
proc inverted_net {net name} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  set inverter [claim_spare INVx2 [list [net_driver $net]]]
  connect_input $inverter A $net
  return [connect_output $inverter Y $name]
}

# The nearest unused spare of a kind to the pins it will join.  A spare is
# unused while its output is open and its dont_touch still set.
proc claim_spare {kind pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [centre [$iterm getInst]] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  set best NULL
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![string match ${kind}_* $master]} {
      continue
    }
    if {![$inst isDoNotTouch] || [lsearch -exact $::eco_claimed $inst] >= 0} {
      continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no unused $kind spare left"
  }
  lappend ::eco_claimed $best
  lappend ::eco_distances [expr {$best_distance / $::to_um}]
  $best setDoNotTouch 0
  puts [format "ECO: %s (%s) claimed, %.1f um from its pins" [$best getName] $kind [expr {$best_distance / $::to_um}]]
  return $best
}

# A spare input leaves its tie net for the fix's net.  The tie net is
# cleared of dont_touch here and given it back once the route is done.
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    if {[lsearch -exact $::eco_tie_nets $tie] < 0} {
      lappend ::eco_tie_nets $tie
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    touch $tie
  }
  $iterm connect $net
  touch $net
}

proc connect_output {inst pin name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# The fix is read from its own file, in terms of the procedures above.
set cells_before [llength [$block getInsts]]
set nets_before  [llength [$block getNets]]

global_route -start_incremental
source $::env(ECO_EDIT)

# Every wire of a changed net goes, so that no stub is left at a pin that
# the net lost.
set cleared 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [llength $eco_touched] nets changed, wires of $cleared removed"

if {[llength [$block getInsts]] != $cells_before} {
  error "the edit added or removed cells"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -end_incremental

set drc_report $reports/eco_trial/eco_spare.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# A clean route leaves the report empty. Any text in it fails the stage,
# whatever its form, and the entries are counted for the log.
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set report [open $drc_report]
set text [string trim [read $report]]
close $report
set violations [regexp -all -line {^\s*violation type:} $text]
puts "ECO: router violations $violations"
if {$text ne ""} {
  error "router violations left ($violations entries), see $drc_report"
}

foreach tie $eco_tie_nets {
  $tie setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "routing added or removed cells"
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set record [open $eco_dir/spares_used.txt w]
puts $record "# spare master x_um y_um distance_um pins"
foreach inst $eco_claimed distance $eco_distances {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $record [format "%s %s %.3f %.3f %.1f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $to_um}] [expr {$y / $to_um}] $distance [join $pins " "]]
}
close $record

set record [open $eco_dir/nets_changed.txt w]
puts $record [join $eco_touched \n]
close $record

save_stage eco_trial/eco_spare
write_verilog $eco_dir/eco_spare.v

extract_for_timing $eco_dir/eco_spare.spef
report_stage_timing eco_trial/eco_spare

# Paths through each spare that the fix uses
set paths $reports/eco_trial/eco_spare.spares.timing.rpt
file delete $paths
foreach inst $eco_claimed {
  set output [get_pins [$inst getName]/Y]
  foreach corner $flow_corners {
    report_checks -path_delay max -through $output -scenes $corner >> $paths
    report_checks -path_delay min -through $output -scenes $corner >> $paths
  }
}
