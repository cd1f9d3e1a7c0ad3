# =============================================================================
# timing_report.tcl    Slack of one stage in one mode
# =============================================================================

source [file dirname [info script]]/common.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

read_db $build/$stage.odb
set ::clock_tree_built $::env(REPORT_TREE_BUILT)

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

report_stage_timing $stage.$mode
