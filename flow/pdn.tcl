# =============================================================================
# pdn.tcl    Power grid from the M1 rails to the M9 mesh
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan 0
source $build/1_0_plan.tcl
run_hook pdn

set block [ord::get_db_block]
set to_um [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 carry no signals, so their straps are wide and close.  In
# redhead_rlm each M8 strap lies in the gap between two pairs of M6 straps
# (VSS first, as pdngen starts with ground), so that the stacked vias from M5
# to M8 stay clear of M6 straps of either net.  redhead_rlm_ns is fed only at
# its M8 strap ends, so it takes twice as many M8 straps, as wide as the 1 um
# spacing that straps of its length need allows.
#
# The straps of one layer run out to the two die edges where no FFT
# neighbour abuts, so that a top grid can meet them there: M9 to the north
# and south edges in redhead_rlm, M8 to the west and east edges in
# redhead_rlm_ns. The other layer keeps the core's inset.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

set edge_layer $::env(PDN_EDGE_LAYER)
set reach(M8) [expr {$edge_layer eq "M8" ? "-extend_to_boundary" : ""}]
set reach(M9) [expr {$edge_layer eq "M9" ? "-extend_to_boundary" : ""}]
if {$edge_layer ni {M8 M9}} {
  error "PDN_EDGE_LAYER must be M8 or M9, not $edge_layer"
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 {*}$::env(PDN_M8_STRAPS) {*}$reach(M8)
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 2.000 {*}$reach(M9)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# Over the banks the grid drops to M5 and reaches M8 by stacked vias alone,
# which leaves M6 and M7 to the pass-through wires.
define_pdn_grid -macro -cells [list $::env(GRID_MACRO)] -name banks \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

define_pdn_grid -macro -cells {fakeram7_256x32} -name table \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid table -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Pass-through layer out of the channels
# -----------------------------------------------------------------------------
# pdngen has no keep-out for one layer of a core grid, so the M6 strap pieces
# left in channels A and B are removed with the vias on them where the
# pass-through crosses the bank block on M6 (redhead_rlm).  The channels' M5
# straps still reach M8 through their own stacked vias.  Where it crosses on
# M7 (redhead_rlm_ns, PDN_CLEAR_LAYER none), pdngen already leaves M7 off the
# banks, and the channels keep their M7 straps, which feed the channel
# registers.
set clear_layer $::env(PDN_CLEAR_LAYER)
if {$clear_layer ni {M6 none}} {
  error "PDN_CLEAR_LAYER must be M6 or none, not $clear_layer"
}
lassign $floorplan_bank_block x0 y0 x1 y1
set keep_out [odb::Rect]
$keep_out init [expr {round($x0 * $to_um)}] [expr {round($y0 * $to_um)}] \
  [expr {round($x1 * $to_um)}] [expr {round($y1 * $to_um)}]
# Strap pieces span a channel; the pads of stacked vias are far shorter.
set strap_length [expr {round(2.0 * $to_um)}]
set removed 0

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$clear_layer in [via_layers $box]} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq $clear_layer \
          && [$box getDX] > $strap_length && [$keep_out contains [$box getBox]]} {
        lappend straps $box
      }
    }
    set doomed {}
    foreach strap $straps {
      set strap_box [$strap getBox]
      foreach via $vias {
        set centre [[$via getBox] center]
        if {[$strap_box overlaps $centre]} {
          lappend doomed $via
        }
      }
      lappend doomed $strap
      incr removed
    }
    foreach box [lsort -unique $doomed] {
      odb::dbSBox_destroy $box
    }
  }
}
puts "strap pieces of $clear_layer removed from the bank block: $removed"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
