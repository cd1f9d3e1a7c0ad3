# =============================================================================
# endpoints.tcl    Every setup endpoint under a slack bound, one corner
# =============================================================================

# The worst path of each path group hides most of a timing gap, so this lists
# every endpoint of the func mode whose setup slack at the slow corner is
# under ENDPOINTS_BOUND ps, with its slack and startpoint, for
# scripts/endpoints_by_unit.py to sort by unit and register. It reads either a
# layout stage (ENDPOINTS_STAGE, with wires estimated from the placement, or
# extracted once routed) or the synthesized netlist (ENDPOINTS_NETLIST, with
# ideal clocks and no wires).

set ::env(FLOW_CORNERS) slow
source [file dirname [info script]]/common.tcl

set bound $::env(ENDPOINTS_BOUND)
set out   $::env(ENDPOINTS_OUT)

if {[info exists ::env(ENDPOINTS_STAGE)] && $::env(ENDPOINTS_STAGE) ne ""} {
  set stage $::env(ENDPOINTS_STAGE)
  set tree_built [expr {[string match 4_* $stage] ? 0 : 1}]
  load_stage $stage $tree_built
  set_wire_rc -clock -layer M5
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[string match 6_* $stage]} {
    extract_for_timing $build/$stage.endpoints.spef
  } else {
    estimate_parasitics -placement
  }
  set source "stage $stage"
} else {
  read_verilog $::env(ENDPOINTS_NETLIST)
  link_design $design
  read_constraints 0
  set source "netlist $::env(ENDPOINTS_NETLIST)"
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $bound -sort_by_slack]

set stream [open $out w]
puts $stream "# endpoints.tcl: $source, func mode, slow corner, setup slack under $bound ps"
puts $stream "# period [get_property [get_clocks clk] period] ps"
puts $stream "endpoint,slack_ps,startpoint"
set count 0
foreach path $paths {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  puts $stream [format "%s,%.1f,%s" $end $slack $start]
  incr count
}
close $stream
puts "FIGURE endpoints_under_bound $count"
puts "FIGURE setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
