# =============================================================================
# eco_route.tcl    Routing of the nets that an ECO touched
# =============================================================================

source [file dirname [info script]]/common.tcl

set eco_edit [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : "7_1_eco_edit"}]
set eco_nets [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : "7_2_eco_nets"}]
set eco_out  [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco"}]

load_stage $eco_edit 1
set_propagated_clock [all_clocks]
run_hook route

source $build/$eco_nets.tcl

# Only the touched nets lose their wires.  Global routing then gives them
# guides, and the detailed router keeps every sound wire it finds.
set block [ord::get_db_block]
set cleared 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared nets removed"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
detailed_route -output_drc $reports/$eco_out.drc.rpt -verbose 1

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage $eco_out

extract_for_timing $build/$eco_out.spef
report_stage_timing $eco_out
