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
# Channel B beside bank 2
# Bank 2's pins face channel B, and the cells that the placer draws onto them
# filled the 10 um bins along its east edge to 60.4% (release 2.0). Padding
# the cells in that strip makes the legalizer spread them out of it, and
# leaves the density elsewhere alone.
set block [ord::get_db_block]
set bank_box [[$block findInst {u_grid.bank[2].u_sram.u_ram}] getBBox]
set strip_x1 [expr {[$bank_box xMax] + int(5.0 * [$block getDbUnitsPerMicron])}]
set crowded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [$bank_box xMax] && $x < $strip_x1 && $y >= [$bank_box yMin] && $y < [$bank_box yMax]} {
    lappend crowded [sta::find_instance [$inst getName]]
  }
}
puts "padded beside bank 2: [llength $crowded] cells"
set_placement_padding -instances $crowded -left 2 -right 2

detailed_placement
improve_placement -random_seed 1
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
report_cell_usage > $reports/4_place.cells.rpt

save_stage 4_place
write_verilog $build/4_place.v
