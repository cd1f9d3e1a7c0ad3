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
# Supply straps at the block's edge
# -----------------------------------------------------------------------------
# Any supply shape of the top that reaches into the block is a strap piece.
# Each strap of the block on its edge layer must reach both of the trial's
# edges and meet there a top strap of its net with the same range across.
set edges     $::env(TOP_EDGES)
set edge_name $::env(TOP_EDGE_LAYER)
if {$edges ni {"south north" "west east"}} {
  error "top_checks.tcl: the trial's edges are south north or west east, not $edges"
}
set vertical [expr {$edges eq "south north"}]
set across   [expr {$vertical ? "x" : "y"}]

# A box as its range across the strap and its span along it
proc strap_span {vertical x0 y0 x1 y1} {
  if {$vertical} {
    return [list $x0 $x1 $y0 $y1]
  }
  return [list $y0 $y1 $x0 $x1]
}

set outline   [$rlm getBBox]
set edge_low  [expr {$vertical ? [$outline yMin] : [$outline xMin]}]
set edge_high [expr {$vertical ? [$outline yMax] : [$outline xMax]}]
set pieces    0
set top_edge {}
foreach net_name {VDD VSS} {
  foreach swire [[$db_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] \
          && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
        incr pieces
      }
      if {![$box isVia] && [[$box getTechLayer] getName] eq $edge_name} {
        lappend top_edge [list $net_name {*}[strap_span $vertical [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

# The abstract may give one strap as several shapes.
set block_straps [dict create]
set origin [$rlm getLocation]
foreach mterm [[$rlm getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $edge_name} {
        continue
      }
      lassign [strap_span $vertical \
        [expr {[$box xMin] + [lindex $origin 0]}] [expr {[$box yMin] + [lindex $origin 1]}] \
        [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]] \
        across0 across1 along0 along1
      set key [list [$mterm getName] $across0 $across1]
      if {[dict exists $block_straps $key]} {
        lassign [dict get $block_straps $key] old0 old1
        set along0 [expr {min($along0, $old0)}]
        set along1 [expr {max($along1, $old1)}]
      }
      dict set block_straps $key [list $along0 $along1]
    }
  }
}

set to_um    [expr {double([$db_block getDbUnitsPerMicron])}]
set ends     0
set abutted  0
set unjoined {}
dict for {key span} $block_straps {
  lassign $key net_name across0 across1
  lassign $span along0 along1
  foreach edge $edges {
    incr ends
    set low [expr {$edge in {south west}}]
    if {$low} {
      set reaches [expr {$along0 == $edge_low}]
    } else {
      set reaches [expr {$along1 == $edge_high}]
    }
    set met 0
    foreach strap $top_edge {
      lassign $strap strap_net strap_across0 strap_across1 strap_along0 strap_along1
      if {$strap_net eq $net_name && $strap_across0 == $across0 && $strap_across1 == $across1 \
          && (($low && $strap_along1 == $edge_low) || (!$low && $strap_along0 == $edge_high))} {
        set met 1
      }
    }
    if {$reaches && $met} {
      incr abutted
    } else {
      lappend unjoined [format "%s %s %.2f %s%s%s" $net_name $across [expr {$across0 / $to_um}] $edge \
        [expr {$reaches ? "" : ", block strap short of the edge"}] [expr {$met ? "" : ", no top strap"}]]
    }
  }
}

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
puts $summary "strap_pieces   $pieces"
puts $summary "abutted_straps $abutted of $ends"
foreach end [lrange $unjoined 0 9] {
  puts $summary "not_abutted    $end"
}
puts $summary "supply         [join $supply {, }]"
close $summary
