# =============================================================================
# leakage.tcl    Leakage of the routed netlist at the power corner
# =============================================================================

# The power corner of the sign-off configuration is typical (TT), every
# threshold flavour, with the kit's SRAM views.
set lib_dir $::env(LEAKAGE_LIB_DIR)
foreach flavour {RVT LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/$::env(GRID_MACRO).lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_verilog $::env(LEAKAGE_NETLIST)
link_design $::env(LEAKAGE_TOP)

# Leakage does not depend on activity, so no constraints are read.
set cells 0.0
set macros 0.0
foreach inst [get_cells *] {
  set cell [get_lib_cells -of_objects $inst -quiet]
  if {$cell eq ""} {
    continue
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
puts [format "FIGURE leakage_cells_mw %.4f" [expr {$cells * 1e3}]]
puts [format "FIGURE leakage_macros_mw %.4f" [expr {$macros * 1e3}]]
puts [format "FIGURE leakage_mw %.4f" [expr {($cells + $macros) * 1e3}]]
