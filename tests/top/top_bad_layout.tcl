# =============================================================================
# top_bad_layout.tcl    Bad copies of the routed trial top
# =============================================================================

read_db $::env(TOP_GOOD)/top.odb

set db_block [ord::get_db_block]
set rlm      [$db_block findInst u_rlm]
set outline  [$rlm getBBox]
set layer    [[ord::get_db_tech] findLayer $::env(TOP_EDGE_LAYER)]
set edge     [lindex $::env(TOP_EDGES) 0]
if {$edge ni {south west}} {
  error "top_bad_layout.tcl: the first edge of the trial is south or west, not $edge"
}

switch $::env(TOP_BAD) {
  piece {
    # One piece on the edge layer over the first edge of the trial, on the
    # first VSS strap that meets the block there, 1.6 um into the block, as
    # the trial of release 1.0 drew them.
    set vss [$db_block findNet VSS]
    set found {}
    foreach swire [$vss getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "south" && [$box yMax] == [$outline yMin]} {
          lappend found [list [$box xMin] [$box xMax]]
        } elseif {$edge eq "west" && [$box xMax] == [$outline xMin]} {
          lappend found [list [$box yMin] [$box yMax]]
        }
      }
    }
    if {$found eq ""} {
      error "top_bad_layout.tcl: no VSS strap meets the block's $edge edge"
    }
    lassign [lindex [lsort -integer -index 0 $found] 0] low high
    set piece [odb::dbSWire_create $vss ROUTED]
    if {$edge eq "south"} {
      odb::dbSBox_create $piece $layer $low [expr {[$outline yMin] - 1600}] $high [expr {[$outline yMin] + 1600}] STRIPE
    } else {
      odb::dbSBox_create $piece $layer [expr {[$outline xMin] - 1600}] $low [expr {[$outline xMin] + 1600}] $high STRIPE
    }
  }
  open_pin {
    # The wire of the net on the block's res_ready pin is taken away.
    set net [[$rlm findITerm res_ready] getNet]
    odb::dbWire_destroy [$net getWire]
  }
  default {
    error "top_bad_layout.tcl: unknown bad copy $::env(TOP_BAD)"
  }
}

write_db $::env(TOP_OUT)/top.odb
