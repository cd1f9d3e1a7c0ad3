# =============================================================================
# ir_report.tcl    Static IR drop of the grid at the budget power
# =============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
load_stage $stage 0

set block [ord::get_db_block]
set to_um [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Power budget
# -----------------------------------------------------------------------------
# The grid is judged at the planned power, not at an activity guess: each
# SRAM takes its own share and the logic shares the rest by cell area.
set logic_power 0.030
# A 256x128 bank holds the words of two 256x64 banks and takes the power of
# two at 1.2 GHz, as the wide level's limits assume.
set macro_power [dict create fakeram_256x64 0.0025 fakeram_256x128 0.00566 fakeram7_256x32 0.0010]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
  } else {
    set power [expr {$logic_power * [$master getWidth] * [$master getHeight] / $cell_area}]
  }
  set total [expr {$total + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The block is fed over its pins on the top layer, here by a source every
# 5 um along each M9 strap.  With REPORT_FEED=edges the supply enters only at
# the ends of the straps that reach the die edges (PDN_EDGE_LAYER: M8 at the
# west and east edges of redhead_rlm_ns, M9 at the north and south edges of
# redhead_rlm), where a parent joins them, one source at each strap end.
set step 5.0
set feed [expr {[info exists ::env(REPORT_FEED)] ? $::env(REPORT_FEED) : "top"}]
set edge_layer [expr {[info exists ::env(PDN_EDGE_LAYER)] ? $::env(PDN_EDGE_LAYER) : ""}]
set tag [expr {$feed eq "edges" ? "$stage.edges" : $stage}]
set die [$block getDieArea]
set report [open $reports/$tag.ir.rpt w]
puts $report [format "power budget %.1f mW" [expr {1000 * $total}]]
puts $report "supply fed at: [expr {$feed eq "edges" ? "the $edge_layer strap ends on the die edges" : "every M9 strap"}]"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources $build/$tag.$net_name.vsrc
  set file [open $sources w]
  set voltage [expr {$net_name eq "VDD" ? 0.63 : 0.0}]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$feed eq "edges"} {
        if {$layer ne $edge_layer} {
          continue
        }
        if {$edge_layer eq "M8"} {
          set width [expr {[$box getDY] / $to_um}]
          set ends [list [$box xMin] [$die xMin] 1 [$box xMax] [$die xMax] -1]
        } else {
          set width [expr {[$box getDX] / $to_um}]
          set ends [list [$box yMin] [$die yMin] 1 [$box yMax] [$die yMax] -1]
        }
        foreach {end edge inward} $ends {
          if {$end != $edge} {
            continue
          }
          set along [expr {($end + $inward * $width * $to_um / 2) / $to_um}]
          if {$edge_layer eq "M8"} {
            set point [list $along [expr {([$box yMin] + [$box yMax]) / 2 / $to_um}]]
          } else {
            set point [list [expr {([$box xMin] + [$box xMax]) / 2 / $to_um}] $along]
          }
          puts $file [format "%.3f, %.3f, %.3f, %.3f" {*}$point $width $voltage]
          incr count
        }
        continue
      }
      if {$layer ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $to_um}]
      set width [expr {[$box getDX] / $to_um}]
      for {set y [expr {[$box yMin] / $to_um + $step / 2}]} {$y < [$box yMax] / $to_um} \
          {set y [expr {$y + $step}]} {
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    error "no source for $net_name with the supply fed at $feed"
  }
  puts $report "$net_name sources: $count"

  close $report
  tee -append -file $reports/$tag.ir.rpt [list analyze_power_grid -net $net_name \
    -corner slow -vsrc $sources -voltage_file $reports/$tag.$net_name.voltage.csv]
  set report [open $reports/$tag.ir.rpt a]
}
close $report
