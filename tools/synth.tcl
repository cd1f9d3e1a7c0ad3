# =============================================================================
# synth.tcl    Synthesis of redhead_rlm for gatesyn
# =============================================================================

# tools.mk passes the design, libraries and folders in SYNTH_* variables.

set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set platform  $env(PLATFORM_DIR)
set lef_dir   $platform/lef

set_thread_count $env(SYNTH_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# tools.mk lists LVT first, so its units hold and its flip-flops and clock
# gates are the only sequential cells. SLVT adds combinational cells only.
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}

# typical-only macro views
foreach library $env(SYNTH_MACRO_LIBS) {
  read_liberty $library
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach library $env(SYNTH_MACRO_LIBS) {
  read_lef $lef_dir/[file rootname [file tail $library]].lef
}

flow_source $platform/setRC.tcl

# =============================================================================
# Cell choice
# =============================================================================

# DFFHQx4 has no scan twin, so every register must be a DFFHQN that the scan
# step can swap. Scan flops come from the scan step, not from synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# =============================================================================
# Design rules
# =============================================================================

# Registers keep their names, count and polarity, so that the equivalence
# check and sign-off pair them with the RTL. Constant and equal registers stay
# too, at a few percent of area.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# =============================================================================
# Read and constrain
# =============================================================================

set rtl_options [list -top $top]
foreach folder $env(SYNTH_INCLUDE) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)
link_design $top

# Clock gates that an enable holds open would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# =============================================================================
# Synthesize
# =============================================================================

file mkdir $out/equivalence
synthesize -stages $out/equivalence/stages

# =============================================================================
# Results
# =============================================================================

write_netlist $out/$top.v
write_hints $out/equivalence/hints
write_register_record $out/$top.registers.tsv

report_results             > $out/results.txt
report_cell_usage -flat    > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types         > $out/limits.txt
report_self_check          > $out/self_check.txt

# Cell count by threshold flavour, for the SLVT limit.
set counts [dict create LVT 0 SLVT 0 macro 0 other 0]
set area   [dict create LVT 0.0 SLVT 0.0 macro 0.0 other 0.0]
set registers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {[string match fakeram* $master]} {
    set flavour macro
  } elseif {[string match *_ASAP7_75t_SL $master]} {
    set flavour SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    set flavour LVT
  } else {
    set flavour other
  }
  if {[string match DFF* $master]} {
    incr registers
  }
  dict incr counts $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set summary [open $out/counts.txt w]
puts $summary [format "%-10s %8s %12s" flavour cells area_um2]
foreach flavour {LVT SLVT other macro} {
  puts $summary [format "%-10s %8d %12.2f" $flavour [dict get $counts $flavour] [dict get $area $flavour]]
}
puts $summary [format "%-10s %8d" registers $registers]
puts $summary [format "%-10s %8d" cells $cells]
if {$cells > 0} {
  puts $summary [format "%-10s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]]
}
close $summary
