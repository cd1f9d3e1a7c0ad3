# =============================================================================
# spares.tcl    Spare cells for metal-only fixes
# =============================================================================

# Sourced by place.tcl after global placement, with the floorplan variables
# loaded.  Cells are created at fixed points and legalized with the rest.

set db     [ord::get_db]
set block  [ord::get_db_block]
set to_um  [expr {double([$block getDbUnitsPerMicron])}]
set suffix _ASAP7_75t_L

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------
# Tile groups alternate AOI21 and OAI21 in a checkerboard.  Unit groups carry
# the wider AOI22 and OAI22, and two flip-flops, which close a scan chain as a
# pair so that the chain's length keeps its parity.
set tile_cells {inv INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1}
set unit_cells {inv_0 INVx2 inv_1 INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1
                aoi22 AOI22x1 oai22 OAI22x1 flop_0 SDFHx1 flop_1 SDFHx1}

# Spread over the core in tiles of 20 um, and more groups at the registers of
# the control, candidate, accumulator and estimator units.
set spare_tile      20.0
set spare_tile_rows 0.10

#              unit      groups
set unit_groups {
               u_jobs    2
               u_regs    1
               u_apb     1
               u_addr    1
               u_cand    3
               u_accum   3
               u_est     4
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The next stage of a chain is the SI pin on a net, or behind the buffers and
# inverter pairs that port buffering and timing-driven placement put there.
proc scan_next {net {depth 0}} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [set next [scan_next $output [expr {$depth + 1}]]] ne ""} {
        return $next
      }
    }
  }
  return {}
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {[set flop [scan_next $net]] ne ""} {
      lappend order $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $order] == 0} {
      error "scan chain $chain not found from scan_in\[$chain\]"
    }
    lappend chains $order
  }
  return $chains
}

set chains [trace_chains]
set clk_chains 15

# -----------------------------------------------------------------------------
# Group places
# -----------------------------------------------------------------------------
# Each tile of the core with at least a tenth of its area in rows gets a group
# in the row nearest its centre.
lassign $floorplan_core_area core_x0 core_y0 core_x1 core_y1
set row_height 0.27

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {[$box xMin] / $to_um}] [expr {[$box yMin] / $to_um}] \
    [expr {[$box xMax] / $to_um}]]
}

set groups {}
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_tile - 1e-6))}]
set tile_rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_tile - 1e-6))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {$core_x0 + $column * $spare_tile}]
    set y0 [expr {$core_y0 + $tile_row * $spare_tile}]
    set x1 [expr {min($x0 + $spare_tile, $core_x1)}]
    set y1 [expr {min($y0 + $spare_tile, $core_y1)}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]

    set in_rows 0.0
    set best {}
    set best_distance 1e30
    foreach segment $segments {
      lassign $segment row_x0 row_y row_x1
      if {$row_y < $y0 - 1e-6 || $row_y + $row_height > $y1 + 1e-6} {
        continue
      }
      set from [expr {max($row_x0, $x0)}]
      set to   [expr {min($row_x1, $x1)}]
      if {$to <= $from} {
        continue
      }
      set in_rows [expr {$in_rows + ($to - $from) * $row_height}]
      set x [expr {min(max($centre_x, $from), $to)}]
      set distance [expr {abs($x - $centre_x) + abs($row_y + $row_height / 2 - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $row_y]
      }
    }
    if {$in_rows < $spare_tile_rows * ($x1 - $x0) * ($y1 - $y0)} {
      continue
    }

    set cells $tile_cells
    if {($column + $tile_row) % 2} {
      lappend cells oai21 OAI21x1
    } else {
      lappend cells aoi21 AOI21x1
    }
    lappend groups [list [format "spare_t%02d_%02d" $column $tile_row] {*}$best $cells]
  }
}

# Each unit's registers are cut across their longer side into slices of equal
# count, and a group goes to the median register of each slice.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

foreach {unit count} $unit_groups {
  set places {}
  foreach inst [$block getInsts] {
    if {![string match "${unit}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set box [$inst getBBox]
    lappend places [list [expr {[$box xMin] / $to_um}] [expr {[$box yMin] / $to_um}] [$inst getName]]
  }
  if {[llength $places] < $count} {
    error "unit $unit has [llength $places] registers for $count spare groups"
  }
  set xs {}
  set ys {}
  foreach place $places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set places [lsort -real -index $axis [lsort -index 2 $places]]

  set per_slice [expr {double([llength $places]) / $count}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set members [lrange $places [expr {round($slice * $per_slice)}] \
      [expr {round(($slice + 1) * $per_slice) - 1}]]
    set xs {}
    set ys {}
    foreach member $members {
      lappend xs [lindex $member 0]
      lappend ys [lindex $member 1]
    }
    set name "spare_[string range $unit 2 end]_$slice"
    lappend groups [list $name [median $xs] [median $ys] $unit_cells]
  }
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Every gate input and the flip-flop's D are tied low by the group's own tie
# cell, which stands first in the group's line.
set clock_net [[$block findBTerm clk] getNet]
set spare_flops {}

foreach group $groups {
  lassign $group name x y cells
  set x_dbu [expr {round($x * $to_um)}]
  set y_dbu [expr {round($y * $to_um)}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$suffix] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set flops {}

  foreach {kind cell} $cells {
    set master [$db findMaster $cell$suffix]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    if {[string match flop* $kind]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      lappend flops $inst
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
    }
    lappend members $inst
  }
  if {[llength $flops] > 0} {
    lappend spare_flops [list $flops $x_dbu $y_dbu]
  }

  foreach inst $members {
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    set x_dbu [expr {$x_dbu + [[$inst getMaster] getWidth]}]
  }
}

# -----------------------------------------------------------------------------
# Spare flip-flops on the chains
# -----------------------------------------------------------------------------
# The flip-flops of a group close a clk chain, after its last flop, so that
# no functional register has a spare on its SI pin and the netlists still pair
# register for register in functional mode.  A group takes the nearest chain
# end among the chains with the fewest spares, and the SE net of that chain.
#
# Repair may have put the path from the last flop to scan_out behind gates
# that also drive functional loads, so the pair does not cut into that path.
# It feeds the port's own driver instead, through an inverter where the old
# path inverted, and the old path is removed as far as nothing else reads it.
proc port_path {net port {depth 0}} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach term [$output getBTerms] {
      if {[$term getName] eq $port} {
        return [list $inst]
      }
    }
    set rest [port_path $output $port [expr {$depth + 1}]]
    if {[llength $rest] > 0} {
      return [concat [list $inst] $rest]
    }
  }
  return {}
}

set parity {}
set spares_on {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lappend parity [expr {[llength [lindex $chains $chain]] % 2}]
  lappend spares_on 0
}

set splices {}
foreach entry $spare_flops {
  lassign $entry flops x y
  set fewest [tcl::mathfunc::min {*}[lrange $spares_on 0 [expr {$clk_chains - 1}]]]
  set chosen {}
  set nearest_distance 1e30
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    if {[lindex $spares_on $chain] > $fewest} {
      continue
    }
    set box [[lindex $chains $chain end] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set chosen $chain
    }
  }

  set last [lindex $chains $chosen end]
  set net [[$last findITerm QN] getNet]
  set path [port_path $net "scan_out\[$chosen\]"]
  if {[llength $path] == 0} {
    error "no path from [$last getName] to scan_out\[$chosen\]"
  }
  foreach spare $flops {
    [$spare findITerm SI] connect $net
    [$spare findITerm SE] connect [[$last findITerm SE] getNet]
    set net [odb::dbNet_create $block "[$spare getName]_q"]
    [$spare findITerm QN] connect $net
    lappend splices [list [$spare getName] $chosen [$last getName]]
  }

  set port_driver [lindex $path end]
  set inversions 0
  foreach gate [lrange $path 0 end-1] {
    if {[string match INV* [[$gate getMaster] getName]]} {
      incr inversions
    }
  }
  if {$inversions % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2$suffix] scan_out_inverter_$chosen]
    [$inverter findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_inverter_${chosen}_y"]
    [$inverter findITerm Y] connect $net
    $inverter setLocation {*}[$port_driver getLocation]
    $inverter setPlacementStatus PLACED
  }
  set old [[$port_driver findITerm A] getNet]
  [$port_driver findITerm A] disconnect
  [$port_driver findITerm A] connect $net

  while {[llength [$old getBTerms]] == 0} {
    set driver {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  lset spares_on $chosen [expr {[lindex $spares_on $chosen] + [llength $flops]}]
  lset chains $chosen [concat [lindex $chains $chosen] $flops]
}

set chains [trace_chains]
set on_chains [llength [concat {*}$chains]]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chains != $scan_flops} {
  error "$on_chains of $scan_flops scan flip-flops found on the chains"
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {[llength [lindex $chains $chain]] % 2 != [lindex $parity $chain]} {
    error "scan chain $chain changed the parity of its length"
  }
}

# -----------------------------------------------------------------------------
# dont_touch
# -----------------------------------------------------------------------------
# Gates, tie cells and tie nets are held against repair.  The flip-flops stay
# free, because the tree builder must reconnect their clock pins and refuses
# a dont_touch instance (ODB-0370).
global_connect
foreach group $groups {
  set name [lindex $group 0]
  [$block findNet ${name}_low] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Lists
# -----------------------------------------------------------------------------
# The chain list replaces the stitch's own, since the spare flip-flops now
# stand in the chains.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position inverted flop"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach flop [lindex $chains $chain] {
    puts $chain_file "$chain $position [expr {$position % 2}] [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $chain_file

set spare_file [open $build/4_place.spares.txt w]
puts $spare_file "# name master dont_touch"
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $spare_file "[$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]"
  }
}
close $spare_file

set report [open $reports/4_place.spares.rpt w]
puts $report [format "%-18s %9s %9s  %s" group x_um y_um cells]
foreach group $groups {
  lassign $group name x y cells
  puts $report [format "%-18s %9.2f %9.2f  %s" $name $x $y [dict values $cells]]
}
puts $report ""
puts $report [format "%-22s %5s  %s" "spare flip-flop" chain "after"]
foreach splice $splices {
  puts $report [format "%-22s %5d  %s" {*}$splice]
}
close $report
puts "spares: [llength $groups] groups, [llength $splices] flip-flops on the chains"
