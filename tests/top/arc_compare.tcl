# =============================================================================
# arc_compare.tcl    Port arcs of the routed block or of its model
# =============================================================================

# One corner a session. ARC_DESIGN is block (the routed netlist with its
# parasitics) or model (the Liberty model in a wrapper), and the tables go
# into the folder ARC_OUT.

set platform $::env(PLATFORM_DIR)
set corner   $::env(ARC_CORNER)
set design   $::env(ARC_DESIGN)
set tag      [dict get {slow SS fast FF} $corner]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
set lib $platform/lib/NLDM/asap7sc7p5t
if {$design eq "block"} {
  foreach vt {L R SL} {
    read_liberty ${lib}_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty ${lib}_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty ${lib}_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty ${lib}_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty ${lib}_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/$::env(GRID_MACRO).lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_verilog $::env(ARC_NETLIST)
  link_design redhead_rlm
  read_spef $::env(ARC_SPEF)
} else {
  read_liberty ${lib}_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty $::env(ARC_MODEL)
  read_verilog $::env(ARC_NETLIST)
  link_design rlm_model_wrapper
}

# -----------------------------------------------------------------------------
# Bare constraints
# -----------------------------------------------------------------------------
# Ports are timed from zero delay at the clock port, with no driver and no
# uncertainty, as the models were written. The loads are those of the
# functional constraints.
set periods {clk 833 pclk 5000}
create_clock -name clk  -period 833  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set_load 4 [get_ports fft_out_*]

set inputs  {fft_in_data[0] clk fft_in_data[510] clk res_ready clk apb_pwdata[0] pclk apb_psel pclk}
set outputs {fft_out_data[0] clk res_valid clk apb_prdata[0] pclk apb_pready pclk}

foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
}

# -----------------------------------------------------------------------------
# Arcs
# -----------------------------------------------------------------------------
# An input's setup arc is the period less the setup slack, its hold arc the
# negated hold slack. An output's late and early arcs are its arrivals.
proc worst_slack {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    error "arc_compare.tcl: no path for $args"
  }
  return [$path slack]
}

proc write_arcs {file_name} {
  global inputs outputs periods
  set table [open $file_name w]
  foreach {port clock} $inputs {
    set period [dict get $periods $clock]
    set setup  [worst_slack -from [get_ports $port] -path_delay max]
    set hold   [worst_slack -from [get_ports $port] -path_delay min]
    puts $table [format "%-18s %-5s setup %8.2f" $port $clock [expr {$period - [sta::time_sta_ui $setup]}]]
    puts $table [format "%-18s %-5s hold  %8.2f" $port $clock [expr {-[sta::time_sta_ui $hold]}]]
  }
  foreach {port clock} $outputs {
    set period [dict get $periods $clock]
    set late   [worst_slack -to [get_ports $port] -path_delay max]
    set early  [worst_slack -to [get_ports $port] -path_delay min]
    puts $table [format "%-18s %-5s late  %8.2f" $port $clock [expr {$period - [sta::time_sta_ui $late]}]]
    puts $table [format "%-18s %-5s early %8.2f" $port $clock [sta::time_sta_ui $early]]
  }
  close $table
}

write_arcs $::env(ARC_OUT)/${design}_$corner.txt

# The block again with the on-chip variation of the functional constraints
if {$design eq "block"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
  write_arcs $::env(ARC_OUT)/derated_$corner.txt
}
