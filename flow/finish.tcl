# =============================================================================
# finish.tcl    Filler cells, extraction and final views
# =============================================================================

source [file dirname [info script]]/common.tcl

# A level with an ECO on the routed database finishes its result instead.
load_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "6_3_vt"}] 1
set_propagated_clock [all_clocks]
run_hook finish

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Decap cells are left out: placed after routing they can break spacing to
# the signal wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog $build/6_final.v

extract_for_timing $build/6_final.spef
report_stage_timing 6_final
report_power -scene slow > $reports/6_final.power.rpt
