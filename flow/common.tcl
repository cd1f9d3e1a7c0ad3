# =============================================================================
# common.tcl    Libraries, corners and stage procedures
# =============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set build    $::env(FLOW_BUILD)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Physical libraries
# -----------------------------------------------------------------------------
set flow_vts {L R SL}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(GRID_MACRO).lef
read_lef $platform/lef/fakeram7_256x32.lef

# -----------------------------------------------------------------------------
# Timing libraries
# -----------------------------------------------------------------------------
# The SRAMs have a single typical view, read into both corners.  Cell
# libraries come first because the first one sets the units.  A session for
# one corner alone (the block's timing views) names it in FLOW_CORNERS.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners

foreach corner $flow_corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $flow_vts {
    set lib $platform/lib/NLDM/asap7sc7p5t
    read_liberty -corner $corner ${lib}_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty -corner $corner ${lib}_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner ${lib}_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner ${lib}_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner ${lib}_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/$::env(GRID_MACRO).lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

# -----------------------------------------------------------------------------
# Stage procedures
# -----------------------------------------------------------------------------
# Constraints are read with the tree flag of the stage, so that the port
# budgets follow the ideal or the propagated clock.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which the grid
  # analysis needs; the values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.44656E-03
  set_layer_rc -layer M9 -resistance 8.89465E-03
}

proc load_stage {name tree_built} {
  read_db $::build/$name.odb
  read_constraints $tree_built
}

# New cells of a stage get their supply pins joined before every save.
proc save_stage {name} {
  global_connect
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

# Hooks in the tools folder carry commands of the router's own.  They run
# at global level, so they see the stage's variables.
proc run_hook {stage} {
  set variable FLOW_HOOK_[string toupper $stage]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
  }
}

proc dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Extraction hands its result to the timer through a SPEF file, read into
# every corner, since the kit has one set of extraction rules.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

proc report_stage_timing {stage} {
  set out $::reports/$stage.timing.rpt
  set summary {}
  foreach corner $::flow_corners {
    set setup [sta::worst_slack -scene $corner -max]
    set tns   [sta::total_negative_slack -scene $corner -max]
    set hold  [sta::worst_slack -scene $corner -min]
    lappend summary [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f" \
      $stage $corner $setup $tns $hold]
  }
  puts [join $summary \n]
  set report [open $out w]
  puts $report [join $summary \n]
  close $report
  foreach corner $::flow_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 >> $out
    report_checks -path_delay min -scenes $corner -group_path_count 5 >> $out
  }
  report_design_area >> $out
}
