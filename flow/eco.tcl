# =============================================================================
# eco.tcl    Timing edits on the routed database
# =============================================================================

source [file dirname [info script]]/common.tcl

# Stage names: the ECO after finishing by default, or the one that a level
# runs on the routed database before finishing (ECO_FROM 6_3_vt).
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set eco_edit [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : "7_1_eco_edit"}]
set eco_out  [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco"}]

load_stage $eco_from 1
set_propagated_clock [all_clocks]
dont_use_cells
run_hook finish

# Parasitics of sign-off replace the flow's own where they are given.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_for_timing $build/$eco_out.before.spef
}
report_stage_timing $eco_out.before

remove_fillers

# Cells that the edit leaves alone stay where they are.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

repair_timing -setup
repair_timing -hold -hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
detailed_placement

foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

save_stage $eco_edit
