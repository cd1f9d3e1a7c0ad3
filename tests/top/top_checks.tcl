# =============================================================================
# top_checks.tcl    Pins, DRC and supply of the routed trial top
# =============================================================================

set out $::env(TOP_OUT)

read_db $out/top.odb

set db_block [ord::get_db_block]
set rlm      [$db_block findInst u_rlm]

# -----------------------------------------------------------------------------
# Block pins reached
# -----------------------------------------------------------------------------
# A pin of the block counts as reached when a wire or via of its net lies on
# one of its shapes, on the pin's own layer.
proc pin_boxes {iterm} {
  set boxes {}
  set origin [[$iterm getInst] getLocation]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] + [lindex $origin 0]}] [expr {[$box yMin] + [lindex $origin 1]}] \
        [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]]
    }
  }
  return $boxes
}

proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set paths  [odb::new_dbWirePathItr]
  set path   [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      lappend boxes [list [[$pshape cget -layer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc touches {pins wires} {
  foreach pin $pins {
    lassign $pin layer px0 py0 px1 py1
    foreach wire $wires {
      lassign $wire wire_layer wx0 wy0 wx1 wy1
      if {$wire_layer eq $layer && $wx0 < $px1 && $wx1 > $px0 && $wy0 < $py1 && $wy1 > $py0} {
        return 1
      }
    }
  }
  return 0
}

set sampled 0
set unreached {}
foreach iterm [$rlm getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr sampled
  if {![touches [pin_boxes $iterm] [wire_boxes $net]]} {
    lappend unreached [[$iterm getMTerm] getName]
  }
}

# The router writes its report even when it finds nothing.
set drc [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
set supply {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $out/$net_name.grid.rpt} message]} {
    lappend supply "$net_name open"
  } else {
    lappend supply "$net_name joined"
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set summary [open $out/summary.rpt w]
puts $summary "sampled_pins   $sampled"
puts $summary "unreached_pins [llength $unreached]"
foreach name $unreached {
  puts $summary "unreached      $name"
}
puts $summary "drc_violations $violations"
puts $summary "supply         [join $supply {, }]"
close $summary
