# =============================================================================
# top_timing.tcl    Timing of the routed trial top at one corner
# =============================================================================

set platform $::env(PLATFORM_DIR)
set corner   $::env(TOP_CORNER)
set out      $::env(TOP_OUT)
set tag      [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)

set lib $platform/lib/NLDM/asap7sc7p5t
read_liberty ${lib}_SEQ_LVT_${tag}_nldm_220123.lib
read_liberty ${lib}_INVBUF_LVT_${tag}_nldm_220122.lib.gz
read_liberty ${lib}_SIMPLE_LVT_${tag}_nldm_211120.lib.gz
read_liberty $::env(TOP_BLOCK_LIB)

read_def $out/top.def
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Paths into and out of the block
# -----------------------------------------------------------------------------
set paths {
  fft_in_data[0]  {-from reg_fft_in_data_0/CLK -to u_rlm/fft_in_data[0]}
  apb_pwdata[0]   {-from reg_apb_pwdata_0/CLK  -to u_rlm/apb_pwdata[0]}
  fft_out_data[0] {-from u_rlm/clk   -through u_rlm/fft_out_data[0] -to reg_fft_out_data_0/D}
  apb_prdata[0]   {-from u_rlm/pclk  -through u_rlm/apb_prdata[0]   -to reg_apb_prdata_0/D}
}

set table [open $out/timing_$corner.rpt w]
foreach {port selection} $paths {
  set slack {}
  foreach check {max min} {
    set path [lindex [find_timing_paths {*}$selection -path_delay $check] 0]
    if {$path eq ""} {
      error "top_timing.tcl: no $check path through u_rlm/$port"
    }
    lappend slack [sta::time_sta_ui [$path slack]]
  }
  puts $table [format "%-16s setup %8.1f hold %8.1f" $port {*}$slack]
}
puts $table [format "%-16s setup %8.1f hold %8.1f" worst \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $table

foreach {port selection} $paths {
  report_checks {*}$selection -path_delay max -format full_clock_expanded >> $out/paths_$corner.rpt
  report_checks {*}$selection -path_delay min -format full_clock_expanded >> $out/paths_$corner.rpt
}
