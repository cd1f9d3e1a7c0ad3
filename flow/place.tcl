# =============================================================================
# place.tcl    Placement after stitching, repair and legalization
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage 4_2_stitched 0
source $build/1_0_plan.tcl
dont_use_cells
run_hook place

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer. scan_en is under case analysis in
# the functional constraints, so it is buffered by name.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The chain drivers are new and unplaced, and the SI nets are new wires, so
# the placement goes on from the first one.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Inserted ahead of repair, so that the scan_en tree and the chain wires of
# the spare flip-flops are repaired with the rest.
source [file dirname [info script]]/spares.tcl

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# scan_en reaches every flip-flop and clock gate, and gets its buffer tree
# here.
# The margins keep slew inside the Liberty limit once the routed wires are
# extracted.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Strips beside the bank pins
# Each bank's pins face its channel, and the grid flip-flops on them crowd
# the 10 um bins along that edge (60.4% beside bank 2 in release 2.0, 61.0%
# beside bank 3 at 833 ps). Padding the cells within 5 um of a pin edge
# makes the legalizer spread them out of the strip and leaves the density
# elsewhere alone.
set block [ord::get_db_block]
set strip_width [expr {int(5.0 * [$block getDbUnitsPerMicron])}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match {u_grid.bank*} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    lappend strips [list [$box xMax] [expr {[$box xMax] + $strip_width}] [$box yMin] [$box yMax]]
  } else {
    lappend strips [list [expr {[$box xMin] - $strip_width}] [$box xMin] [$box yMin] [$box yMax]]
  }
}
set crowded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach strip $strips {
    lassign $strip x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend crowded [sta::find_instance [$inst getName]]
      break
    }
  }
}
puts "padded beside the bank pins: [llength $strips] strips, [llength $crowded] cells"
set_placement_padding -instances $crowded -left 2 -right 2

detailed_placement
improve_placement -random_seed 1
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
report_cell_usage > $reports/4_place.cells.rpt

save_stage 4_place
write_verilog $build/4_place.v
